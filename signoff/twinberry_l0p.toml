# Twinberry-L0P sign-off configuration
include = "signoff/twinberry_l0p.limits.toml"
design = "design.json"
patience = 4

# Bench runs beyond the twelve of design.json: Gen5 width steps against lane skew, then
# alignment, lane failure, width-switch, mailbox, reset, idle, replay-timer and rate-switch cases
[[extra_bench]]
top = "l0p_tb"
files = ["tb/*.sv"]
plusargs = ["+test=shed", "+test=sweep +seed=23 +steps=60 +skew +kinds=30 +gaps=5 +switch_delay=200",
            "+test=widen_idle", "+test=widen_idle +narrow=0", "+test=align_skew", "+test=align_data",
            "+test=lane_fail", "+test=lane_fail +garbage=02", "+test=idle_noise",
            "+test=shed_mark", "+test=shed_mark +rate=1",
            "+test=mailbox", "+test=reset_flag", "+test=idle_os_tx", "+test=timer_cut",
            "+test=rate_nak", "+test=widen_race",
            "+test=align_idle", "+test=align_idle +width=3", "+test=align_idle +width=1",
            "+test=align_idle +reset=1 +idle_detect=64", "+test=align_idle +exact=1",
            "+test=shed_lost", "+test=shed_lost +mark_off=10", "+test=nak_ignore",
            "+test=align_pair", "+test=align_pair +widen=1", "+test=follower +input=A",
            "+test=restart", "+test=restart +lookalike=1", "+test=follower +input=D",
            "+test=follower +input=E", "+test=mark_race", "+test=mark_race +width=2",
            "+test=mark_race +width=3", "+test=mark_race +train=1 +width=1",
            "+test=mark_race +train=1 +width=2", "+test=mark_race +train=1 +width=3",
            "+test=stray_mark", "+test=stray_mark +single=1", "+test=mark_align",
            "+test=mark_align +width=2", "+test=mark_align +width=1", "+test=widen_restart",
            "+test=align_restart", "+test=align_restart +double=1"]

[files]
synth = "build/flow/results/asap7/twinberry_l0p/base/1_2_yosys_named.v"
odb = "build/flow/results/asap7/twinberry_l0p/base/6_final.odb"
gds = "build/flow/results/asap7/twinberry_l0p/base/6_final.gds"

# Modes, main mode first
[[mode]]
name = "func_g6"
sdc = ["sdc/func_g6.sdc"]

[[mode]]
name = "func_g5"
sdc = ["sdc/func_g5.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]

# Kit macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["link_rst_n", "apb_rst_n"]
modes = ["func_g6", "func_g5"]
reason = "asynchronous resets from outside, synchronized in every domain"

# Registers clocked apart from their clock's mean for pin timing
[[timing.offset]]
name = ["u_link_ctrl.u_phy_status_catch.seen*"]
reason = "pipe_phy_status is timed at the pclk_g6 pin (30% to 45% of the period, Twinberry-L0P clocking, Port budgets), and its catch register is clocked with the lane registers, about 300 ps after the pin at SS, while the mux handshake flops on pclk_g6 sit by its root; the window at the pin leaves it 550 ps of setup and no hold miss"

# Crossings between the sequencer's apb_clk and the lane clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_link_ctrl.u_os_bus.src_request", "u_link_ctrl.u_os_bus.dst_acknowledge",
        "u_link_ctrl.u_tx_snapshot.u_bus.src_request", "u_link_ctrl.u_tx_snapshot.u_bus.dst_acknowledge",
        "u_link_ctrl.u_rx_snapshot.u_bus.src_request", "u_link_ctrl.u_rx_snapshot.u_bus.dst_acknowledge",
        "u_sequencer.u_apb_regs.cmd_width_tgl", "u_sequencer.u_apb_regs.cmd_retrain_tgl",
        "u_sequencer.u_apb_regs.cmd_realign_tgl", "u_sequencer.u_apb_regs.cmd_os_tgl",
        "u_sequencer.u_apb_regs.cmd_phy_clear_tgl", "u_sequencer.u_apb_regs.cfg_tgl",
        "u_sequencer.u_apb_regs.link_ctrl", "u_link_ctrl.os_served", "u_link_ctrl.u_phy_status_catch.seen",
        "u_tx_clock_mux.request_g5", "u_tx_clock_mux.grant_g5", "u_tx_clock_mux.on_g5",
        "u_rx_clock_mux.request_g5", "u_rx_clock_mux.grant_g5", "u_rx_clock_mux.on_g5",
        "u_tx_clock_mux.on_g6", "u_rx_clock_mux.on_g6", "u_tx_reset_sync.g_stretch.released"]
gated_by = ["u_tx_reset_sync.g_stretch.released", "u_rx_reset_sync.g_stretch.released"]
reason = "single bits, each through a two-flop synchronizer (l0p_sync_bit) in the receiving domain: the request and acknowledge of the handshake buses, the firmware's command and configuration toggles, the LINK_CTRL bits, the ordered-set served and PHY-status flags, the clock muxes' enable handshakes and their pclk_g6 enables read back in LINK_STATUS, the end of the TX lane reset that holds IRQ_STATUS.link_reset (Twinberry-L0P specification, Unit interfaces and Clocks); the lane side's synchronizers are cleared by their domain's synchronized link reset, which leaves reset through the stretch register of l0p_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_link_ctrl.u_os_bus.src_hold", "u_link_ctrl.u_tx_snapshot.u_bus.src_hold", "u_link_ctrl.u_rx_snapshot.u_bus.src_hold",
        "u_sequencer.u_apb_regs.cfg_policy", "u_sequencer.u_apb_regs.cfg_runway", "u_sequencer.u_apb_regs.cfg_replay_timeout",
        "u_sequencer.u_apb_regs.cmd_width", "u_sequencer.u_apb_regs.cmd_os_type", "u_sequencer.u_apb_regs.cmd_os_arg"]
reason = "held words: a handshake bus loads its hold register before it raises the request and keeps it until the acknowledge, and the receiver takes it on the synchronized request; firmware writes a configuration or command register before it flips the matching toggle, and the lane side takes the register on the synchronized toggle's edge"

# Registers that synthesis removes
[[retimed]]
registers = ["u_link_ctrl.u_tx_snapshot.u_bus.src_hold[12]"]
reason = "the TX snapshot's hold bit for LINK_STATUS lane_awake[0] always loads 1, since lane 0 is never shed, and has no reset, so synthesis replaces it with the constant; the bit that it feeds (dst_data[12]) rests on the random runs"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave captures each transfer in its setup phase and ends it with apb_pready, so the enable adds nothing it needs"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and memories are word aligned and the byte offset of apb_paddr is ignored"

# Outputs that are constant by design
[[allow]]
what = "constant_output"
names = ["pipe_power_down[0]", "pipe_power_down[2]", "pipe_power_down[4]", "pipe_power_down[6]", "pipe_power_down[8]", "pipe_power_down[10]", "pipe_power_down[12]", "pipe_power_down[14]"]
reason = "lanes use only P0 (2'b00) and P1 (2'b10), so the low bit of each lane's power state is always 0"

[[allow]]
what = "constant_output"
names = ["pipe_power_down[1]"]
reason = "lane 0 carries every width down to x1, is never shed and so stays in P0"
