# csa_port detailed route

# Eight threads; the router stops after eight passes, so that a route comes out in the time that a session
# allows. In port-r2 six passes left 74 markers, the last two passes taking 15 and 13 minutes. Markers left
# are listed as open.
set drt_threads 8
set drt_end_iter 7
