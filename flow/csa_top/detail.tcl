# csa_top detailed route

# Six threads beside the partition's eight; the router stops after three passes, so that a first route comes
# out in the time that a session allows. Markers left then are listed as open.
set drt_threads 6
set drt_end_iter 3
