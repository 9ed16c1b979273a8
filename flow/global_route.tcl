# Global route repair
# Repair here only what misses with no setup margin. Global routing's parasitics follow the detours
# of its routing cells and read some nets at over twice their placed length (a 32 um net in the ring
# scheduler at 75 um), so the specification's 25 ps margin is judged on the extracted routed design.
set ::env(SETUP_SLACK_MARGIN) 0

# Reserve more of M2 and M3 for pin access
# The detailed router's violations sit on M2 and M3 (95% of them in run route16), while M4 to M7
# carried a quarter of their tracks or less. Derating the two lower layers harder moves the global
# routes up, and the router keeps the freed tracks for reaching pins. The placer does not read these.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.15
