s/eager_over_event_q & (eager_over_q != 16'hFFFF)/eager_over_event_q \& (eager_over_q == 16'hFFFF)/
