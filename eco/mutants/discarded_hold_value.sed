s/discard_event_q & (discarded_q != 16'hFFFF)/discard_event_q \& (discarded_q != 16'hFFFE)/
