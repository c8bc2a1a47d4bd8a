Placement of the three levels
=============================

The placed designs of release run 2.0, drawn by ``make placement-pictures``
from each level's ``3_place.def`` on that run's clean checkout. Setup is the
placer's worst slack at SS after repair, before the clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells without taps
     - Die (um)
     - Density
     - Setup at SS (ps)
   * - rdv_match
     - 38,151
     - 108.00 x 98.28
     - 75.8% of its core
     - met (WNS 0)
   * - rdv_release
     - 56,214
     - 143.21 x 127.71
     - 75.0% of its core
     - -22.3
   * - huesca_rdv
     - 13,374 own
     - 679.05 x 135.81
     - 52.2% over the core
     - met (WNS 0)

.. image:: images/rdv_match_place.png
   :alt: rdv_match after placement

.. image:: images/rdv_release_place.png
   :alt: rdv_release after placement

.. image:: images/huesca_rdv_place.png
   :alt: huesca_rdv after placement

The release's placed paths miss by up to 22.3 ps, within the 62 ps that
placement may miss by, and the clock tree and repair close them (+61.9 ps at
sign-off). The match partition's 38,151 cells fill 75.8% of its core at
placement and 79% after routing, where the next cache and the deeper queues
raised it from the 75.5% of release 1.4.
