# csa_top detailed route

# Ten threads, most of the machine once the partition's route has ended; the router stops after four passes,
# so that a route comes out in the time that a session allows. Markers left then are listed as open.
set drt_threads 10
set drt_end_iter 3
