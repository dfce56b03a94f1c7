# csa_port detailed route

# Threads and router passes
# The router stops after eight passes, so that a route comes out in the time that a session allows. In port-r2
# six passes left 74 markers, and the last two took 15 and 13 minutes. Markers left then are listed as open.
set drt_threads 8
set drt_end_iter 7
