# csa_top detailed route

# Threads and router passes
# Twelve threads take most of the machine, since the partition is routed before the top. Up to nine passes
# are allowed, because the 64 markers left after four (top-r3) lay on a few windows that later passes usually
# clear in minutes. The router stops once none is left, and markers left then are listed as open.
set drt_threads 12
set drt_end_iter 8
