    elapsed time = 00:03:17, memory = 24586.70 (MB).
    Completing 60% with 27 violations.
    elapsed time = 00:04:25, memory = 24744.04 (MB).
    Completing 70% with 27 violations.
    elapsed time = 00:05:12, memory = 24629.11 (MB).
    Completing 80% with 19 violations.
    elapsed time = 00:05:56, memory = 25256.18 (MB).
[ERROR DRT-1231] Pin u_sequencer.u_apb_regs.cfg_runway\[7\]$_SDFFE_PN0P_/SE does not have access point
    Completing 90% with 19 violations.
    elapsed time = 00:06:46, memory = 24830.49 (MB).
eco_repair: detailed route attempt 1 failed after 10.8 min: DRT-1231
