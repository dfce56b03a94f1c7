# csa_port detailed route

# Eight threads; the router stops after five passes, so that a first route comes out in the time that a
# session allows. Markers left then are listed as open.
set drt_threads 8
set drt_end_iter 5
