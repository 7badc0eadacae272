# scan chains by placement
acu_stitch_chains $::env(SCAN_CHAINS) $::env(RESULTS_DIR)/scan_chains.txt
