# Scan chain domains

# Clock domain of each chain, in scan_in and scan_out bit order. A chain never leaves its
# domain. At the first synthesis the domains had 1,673 (apb), 7,497 (rx) and 3,216 (tx) scan
# flops, so 2, 10 and 4 chains give 836, 750 and 804 flops, at most 8% over the mean of 774.
set scan_chain_domains {apb apb rx rx rx rx rx rx rx rx rx rx tx tx tx tx}
