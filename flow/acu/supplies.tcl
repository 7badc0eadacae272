# supply pins and grid
acu_check_supplies
