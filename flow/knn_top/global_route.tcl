# The top's first global route left 231 overflowing edges after 35 minutes of rip-up, nearly all in the strip
# beside the query bank, where ingress, the bank and the load bus meet. Fewer rounds are run, and detailed routing
# is left to resolve the rest.
set route_options {-allow_congestion -congestion_iterations 15}
