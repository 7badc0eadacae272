# constraints as read, every name matched and every endpoint timed
acu_read_sdc_strictly $::env(ACU_SDC)
acu_check_constraints

# Port buffers beside their pins, so that a port's load is the buffer's pin and a short wire. BUFx4 has the
# input capacitance of BUFx2 (0.53 fF at SS) and twice its drive. The clock runs unbuffered to the root
# buffer at the core's centre, as planned, and scan_en gets its buffer below.
puts "port buffers placed beside their pins: [acu_place_port_buffers {clk scan_en} BUFx4_ASAP7_75t_L]"

# The constraints hold scan_en at 0, so the repair leaves its 7,100 loads on one net. It gets a tree of its
# own from a buffer beside the port and repeaters to the tree's top, sized for 0.256 ns at SS, 20% inside
# the 0.32 ns limit, because the routed layout read slews up to 12% over the global-route estimate.
set scan_enable [acu_port_buffer scan_en BUFx12f_ASAP7_75t_L scan_en_root]
acu_buffer_tree $scan_enable BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L 25 0.256 scan_en_tree
acu_repeater_chain $scan_enable BUFx12f_ASAP7_75t_L 0.256 scan_en_repeater

# macros and supplies
acu_check_macros $::env(MACRO_HALO) $::env(MACRO_CHANNEL)
global_connect
acu_check_supplies
