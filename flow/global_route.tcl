# Global route repair
# Repair here only what misses with no setup margin. Global routing's parasitics follow the detours
# of its routing cells and read some nets at over twice their placed length (a 32 um net in the ring
# scheduler at 75 um), so the specification's 25 ps margin is judged on the extracted routed design
# instead, where the post-route stage repairs what is left.
set ::env(SETUP_SLACK_MARGIN) 0
