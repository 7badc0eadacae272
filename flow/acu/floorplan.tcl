# scan flops
acu_swap_scan_flops

utl::info FLW 905 [format "utilization before taps: %.1f%%" [acu_utilization]]
