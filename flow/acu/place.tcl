# constraints as read, every name matched and every endpoint timed
acu_read_sdc_strictly $::env(ACU_SDC)
acu_check_constraints

# macros and supplies
acu_check_macros $::env(MACRO_HALO) $::env(MACRO_CHANNEL)
global_connect
acu_check_supplies
