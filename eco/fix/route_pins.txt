# Pins whose nets lose their wires before the functional ECO's detailed route, one pin a line
#
# The detailed route keeps every wire that the ECO did not change. On these two scan pins of SDFH
# flops in dense logic, the router stopped in its third pass with DRT-1231 (a pin without access
# point) on nets that the change did not touch: the first in the kit update's incremental route
# (run kit17) and again in this ECO's first route (run fix22), the second in kit17's next attempt.
# A stop loses every pass of the attempt, so their nets are routed from the start.
u_inflight.g_entry[15].page[24]$_DFF_P_/SI
u_ring_sched.g_ring[47].window_q[6]$_SDFF_PP0_/SE
