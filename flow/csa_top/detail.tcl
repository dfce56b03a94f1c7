# csa_top detailed route

# Twelve threads, most of the machine, since the partition is routed before the top. The router may take up
# to nine passes: after four it had left 64 markers (top-r3), each a spot that later passes, on only a few
# windows, usually clear in minutes. It stops as soon as none is left. Markers left then are listed as open.
set drt_threads 12
set drt_end_iter 8
