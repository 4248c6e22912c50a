# Scan chain domains

# Clock domain of each chain, in scan_in and scan_out bit order. A chain never leaves its
# domain. The domains have 1,673 (apb), 6,981 (rx) and 3,222 (tx) scan flops, so 3, 9 and 4
# chains give at most 558, 776 and 806 flops, which is the shortest longest chain that 16
# chains allow here (mean 742). The stitch log gives the counts when the RTL changes.
set scan_chain_domains {apb apb apb rx rx rx rx rx rx rx rx rx tx tx tx tx}
