# Twinberry-L0P sequencer firmware

        .equ REGS,              0x2000
        .equ IRQ_STATUS,        0x08
        .equ LINK_CTRL,         0x10
        .equ LINK_CMD,          0x14
        .equ LINK_STATUS,       0x18
        .equ WIDTH_CMD,         0x1C
        .equ OS_TX,             0x20
        .equ OS_RX,             0x24
        .equ POLICY_STATUS,     0x30
        .equ FW_MAILBOX,        0x48
        .equ FW_STATUS,         0x4C
        .equ TIMER,             0x50

        .equ IRQ_LINK_RESET,    0x001
        .equ IRQ_OS_RX,         0x002
        .equ IRQ_POLICY_UP,     0x004
        .equ IRQ_POLICY_DOWN,   0x008
        .equ IRQ_PARTNER_RESET, 0x010
        .equ IRQ_ALIGN_FAIL,    0x020

        .equ CTRL_TX_STOP,      0x01
        .equ CTRL_ACK_FREEZE,   0x02
        .equ CTRL_RATE,         0x04
        .equ CTRL_CLK_SEL,      0x08
        .equ CTRL_POLICY,       0x10

        .equ CMD_RETRAIN,       0x1
        .equ CMD_REALIGN,       0x2
        .equ CMD_PHY_CLEAR,     0x4

        .equ ST_TX_TRAINING,    0x040
        .equ ST_TX_IDLE,        0x080
        .equ ST_LINK_UP,        0x100
        .equ ST_TX_MUX_G5,      0x200
        .equ ST_RX_MUX_G5,      0x400
        .equ ST_TX_MUX_G6,      0x2000
        .equ ST_RX_MUX_G6,      0x4000
        .equ ST_PHY_SEEN,       0x800

        .equ OS_WREQ,           0x69
        .equ OS_WACK,           0x96
        .equ OS_WNAK,           0xA5
        .equ OS_RREQ,           0xAA
        .equ OS_RACK,           0xC3
        .equ OS_RNAK,           0xCC

        .equ STATE_IDLE,        0
        .equ STATE_COMMAND,     1
        .equ STATE_POLICY,      2
        .equ STATE_PARTNER,     3
        .equ STATE_RECOVER,     4

        .equ RESULT_DONE,       0
        .equ RESULT_REFUSED,    1
        .equ RESULT_TIMEOUT,    2
        .equ RESULT_ABANDONED,  3
        .equ RESULT_REJECTED,   4

        .equ MODE_RECOVER,      1
        .equ MODE_RESUME,       2

        .equ STEP_CYCLES,       4096
        .equ RETRIES,           3

        # Status is sampled through synchronizers, so a command's effect shows only after these delays
        .equ LINK_SETTLE,       64
        .equ STOP_SETTLE,       16
        .equ DRAIN_SETTLE,      32

        .macro show_state state
        li      t0, \state
        or      t0, t0, s1
        sw      t0, FW_STATUS(s0)
        .endm

        # Keep going after a failed wait only when recovering
        .macro check_step
        beqz    a0, 1f
        andi    t0, a4, MODE_RECOVER
        beqz    t0, rate_switch_return
        mv      t2, a0
1:
        .endm

        .section .text
        .globl  _start

# There is no stack, so calls nest at most three deep, each level with its own link register:
# ra for operations, gp for status waits and tp for the service routines. A lane reset seen at
# any depth jumps to abandon, which drops every level.
#
#   s0  register base          s6  argument of the own request
#   s1  FW_STATUS result, tag  s7  expected answer types, ACK | NAK << 8
#   s2  result of the command  s8  mailbox word of the command
#   s3  operation kind         s9  hold-off start, 0 when none
#   s4  retries, width timer   s10 answer seen, 1 ACK, 2 NAK
#   s5  wait start             s11 width target

# start-up

_start:
        li      s0, REGS
        li      s1, 0
        li      s3, STATE_IDLE
        li      s4, 0
        li      s7, 0
        li      s9, 0

        # handle a lane reset that came during the APB reset
        lw      t0, IRQ_STATUS(s0)
        andi    t0, t0, IRQ_LINK_RESET
        bnez    t0, link_reset

        # drop what the partner sent before this start
drain:
        lw      t0, OS_RX(s0)
        bgez    t0, drain_done
        lw      t1, TIMER(s0)
1:
        lw      t2, TIMER(s0)
        sub     t2, t2, t1
        sltiu   t2, t2, DRAIN_SETTLE
        bnez    t2, 1b
        j       drain
drain_done:

        # enable the width policy
        lw      t0, LINK_CTRL(s0)
        ori     t0, t0, CTRL_POLICY
        sw      t0, LINK_CTRL(s0)

        # finish a rate change cut short by an APB reset, at the rate that LINK_CTRL holds
        andi    t1, t0, CTRL_TX_STOP | CTRL_ACK_FREEZE
        beqz    t1, startup_clear
        li      s3, STATE_RECOVER
        show_state STATE_RECOVER
        lw      t0, LINK_CTRL(s0)
        srli    a3, t0, 2
        andi    a3, a3, 1
        li      a4, MODE_RESUME
        jal     ra, rate_switch
        bnez    a0, recover_timeout
        j       op_end

        # clear a PHY status left from power-up
startup_clear:
        li      t0, CMD_PHY_CLEAR
        sw      t0, LINK_CMD(s0)
        j       op_end

# polling loop

op_end:
        li      t0, STATE_COMMAND
        bne     s3, t0, op_end_idle
        lui     t0, 0xFFFF0
        and     s1, s8, t0
        slli    t0, s2, 4
        or      s1, s1, t0
op_end_idle:
        li      s3, STATE_IDLE
        li      s4, 0
        li      s7, 0
        sw      s1, FW_STATUS(s0)

main:
        # clear the events read here, whose causes are polled as levels
        lw      t0, IRQ_STATUS(s0)
        andi    t1, t0, IRQ_LINK_RESET
        bnez    t1, link_reset
        andi    t1, t0, IRQ_OS_RX | IRQ_POLICY_UP | IRQ_POLICY_DOWN | IRQ_PARTNER_RESET | IRQ_ALIGN_FAIL
        beqz    t1, 1f
        sw      t1, IRQ_STATUS(s0)
1:
        andi    t1, t0, IRQ_PARTNER_RESET
        bnez    t1, partner_reset

        # answer the partner
        lw      t0, OS_RX(s0)
        bltz    t0, partner_request

        # host command
        lw      s8, FW_MAILBOX(s0)
        andi    t1, s8, 0xF
        bnez    t1, host_command

        # Retrain when TX and RX widths stay apart for a whole step, since the partner did not follow
        lw      t0, LINK_STATUS(s0)
        andi    t1, t0, 3
        srli    t2, t0, 2
        andi    t2, t2, 3
        beq     t1, t2, widths_equal
        bnez    s4, 1f
        lw      s4, TIMER(s0)
        ori     s4, s4, 1
        j       main
1:
        lw      t0, TIMER(s0)
        sub     t0, t0, s4
        li      t2, STEP_CYCLES
        bltu    t0, t2, main
        li      s3, STATE_RECOVER
        li      s2, RESULT_TIMEOUT
        j       recover
widths_equal:
        li      s4, 0

        # own requests wait out the hold-off after a refusal or a recovery
        beqz    s9, 1f
        lw      t0, TIMER(s0)
        sub     t0, t0, s9
        li      t2, STEP_CYCLES
        bltu    t0, t2, main
        li      s9, 0
1:

        # cap the width below the first failed lane
        jal     tp, lane_cap
        bltz    a0, lanes_failed
        bgt     t1, a0, lanes_narrow

        # width policy
        lw      t0, LINK_CTRL(s0)
        andi    t0, t0, CTRL_POLICY
        beqz    t0, main
        lw      t0, POLICY_STATUS(s0)
        andi    t2, t0, 1
        bnez    t2, policy_up
        andi    t2, t0, 2
        beqz    t2, main
        beqz    t1, main
        addi    s11, t1, -1
        j       policy_walk
policy_up:
        bge     t1, a0, main
        addi    s11, t1, 1
policy_walk:
        li      s3, STATE_POLICY
        show_state STATE_POLICY
        j       width_walk

lanes_narrow:
        mv      s11, a0
        li      s3, STATE_RECOVER
        show_state STATE_RECOVER
        j       width_walk

lanes_failed:
        li      s3, STATE_RECOVER
        li      s2, RESULT_DONE
        j       recover

# lane reset

abandon:
        li      s7, 0
        li      t0, STATE_COMMAND
        bne     s3, t0, link_reset
        li      s2, RESULT_ABANDONED
        lui     t0, 0xFFFF0
        and     s1, s8, t0
        slli    t0, s2, 4
        or      s1, s1, t0

        # The flag stays set for as long as the lane reset lasts, so clear it until it reads clear
link_reset:
        li      t0, IRQ_LINK_RESET
1:
        sw      t0, IRQ_STATUS(s0)
        lw      t1, IRQ_STATUS(s0)
        and     t1, t1, t0
        bnez    t1, 1b

        # restore the policy enable that the lane reset cleared
        li      t0, CTRL_POLICY
        sw      t0, LINK_CTRL(s0)
        j       op_end_idle

# partner reset, back to Gen6 without negotiation

partner_reset:
        li      s3, STATE_RECOVER
        show_state STATE_RECOVER
        lw      t0, LINK_CTRL(s0)
        andi    t0, t0, CTRL_RATE
        beqz    t0, op_end
        li      a3, 0
        li      a4, 0
        jal     ra, rate_switch
        bnez    a0, recover_timeout
        j       op_end

# requests from the partner

partner_request:
        andi    t1, t0, 0xFF
        srli    a7, t0, 8
        andi    a7, a7, 0xFF
        mv      a3, a7
        lw      t0, LINK_STATUS(s0)
        andi    t2, t0, 3
        srli    t0, t0, 2
        andi    t0, t0, 3
        li      a6, OS_WREQ
        beq     t1, a6, partner_width
        li      a6, OS_RREQ
        beq     t1, a6, partner_rate
        j       main

        # refuse a width change during another change, one that is not one step away, or one that reaches a failed lane
partner_width:
        li      a6, OS_WNAK
        bne     t2, t0, refuse
        addi    t0, t2, 1
        beq     a3, t0, 1f
        addi    t0, t2, -1
        bne     a3, t0, refuse
1:
        jal     tp, lane_cap
        bgt     a3, a0, refuse
        li      s3, STATE_PARTNER
        show_state STATE_PARTNER
        li      a6, OS_WACK
        jal     tp, send_os
        li      a6, 0
        jal     tp, send_os
        jal     ra, width_step
        bnez    a0, recover_timeout
        j       op_end

        # refuse a rate change during a width change, to the rate in force, or to an unknown rate
partner_rate:
        li      a6, OS_RNAK
        bne     t2, t0, refuse
        li      t0, 1
        bgtu    a3, t0, refuse
        lw      t0, LINK_CTRL(s0)
        srli    t0, t0, 2
        andi    t0, t0, 1
        beq     a3, t0, refuse
        li      s3, STATE_PARTNER
        show_state STATE_PARTNER
        li      a6, OS_RACK
        jal     tp, send_os
        li      a6, 0
        jal     tp, send_os
        li      a4, 0
        jal     ra, rate_switch
        bnez    a0, recover_timeout
        j       op_end

refuse:
        jal     tp, send_os
        j       main

# host commands

host_command:
        # take the command by clearing its field
        andi    t0, s8, -16
        sw      t0, FW_MAILBOX(s0)
        li      s3, STATE_COMMAND
        show_state STATE_COMMAND
        li      s2, RESULT_DONE
        andi    t0, s8, 0xF
        srli    a3, s8, 8
        andi    a3, a3, 3
        li      t1, 1
        beq     t0, t1, command_rate
        li      t1, 2
        beq     t0, t1, command_width
        li      t1, 3
        beq     t0, t1, recover
        li      t1, 4
        beq     t0, t1, command_realign
rejected:
        li      s2, RESULT_REJECTED
        j       op_end

command_rate:
        li      t0, 1
        bgtu    a3, t0, rejected
        lw      t0, LINK_CTRL(s0)
        srli    t0, t0, 2
        andi    t0, t0, 1
        beq     a3, t0, op_end
        li      a4, OS_RREQ
        li      s7, OS_RACK | (OS_RNAK << 8)
        jal     ra, negotiate
        bnez    a0, negotiation_failed
        li      a4, 0
        jal     ra, rate_switch
        bnez    a0, recover_timeout
        j       op_end

command_width:
        jal     tp, lane_cap
        bgt     a3, a0, rejected
        mv      s11, a3

        # step from the current width toward s11, one negotiated step at a time
width_walk:
        lw      t0, LINK_STATUS(s0)
        andi    t0, t0, 3
        beq     t0, s11, op_end
        addi    a3, t0, 1
        bltu    t0, s11, 1f
        addi    a3, t0, -1
1:
        li      a4, OS_WREQ
        li      s7, OS_WACK | (OS_WNAK << 8)
        jal     ra, negotiate
        bnez    a0, negotiation_failed
        jal     ra, width_step
        bnez    a0, recover_timeout
        j       width_walk

command_realign:
        li      t0, CMD_REALIGN
        sw      t0, LINK_CMD(s0)
        jal     gp, wait_link_up
        bnez    a0, recover_timeout
        j       op_end

negotiation_failed:
        mv      s2, a0
        lw      s9, TIMER(s0)
        ori     s9, s9, 1
        li      t0, RESULT_REFUSED
        beq     a0, t0, op_end

        # retrain at Gen6 x8 after a step ran out of time
recover_timeout:
        li      s2, RESULT_TIMEOUT
recover:
        show_state STATE_RECOVER
        li      s7, 0
        lw      t0, LINK_CTRL(s0)
        andi    t0, t0, CTRL_RATE
        beqz    t0, 1f
        li      a3, 0
        li      a4, MODE_RECOVER
        jal     ra, rate_switch
        j       2f
1:
        li      t0, CMD_RETRAIN
        sw      t0, LINK_CMD(s0)
        jal     gp, wait_link_up
        lw      t0, LINK_CTRL(s0)
        andi    t0, t0, ~(CTRL_TX_STOP | CTRL_ACK_FREEZE)
        sw      t0, LINK_CTRL(s0)
2:
        beqz    a0, 3f
        li      s2, RESULT_TIMEOUT
3:
        lw      s9, TIMER(s0)
        ori     s9, s9, 1
        j       op_end

# operations, called with ra

        # send request a4 with argument a3 and wait for the answer, retrying on time-out
negotiate:
        mv      s6, a3
        li      s4, 0
negotiate_send:
        li      s10, 0
        mv      a6, a4
        mv      a7, a3
        jal     tp, send_os
        lw      s5, TIMER(s0)
negotiate_wait:
        jal     tp, service
        bnez    s10, negotiate_answer
        lw      t0, TIMER(s0)
        sub     t0, t0, s5
        li      t1, STEP_CYCLES
        bltu    t0, t1, negotiate_wait
        addi    s4, s4, 1
        li      t1, RETRIES
        bleu    s4, t1, negotiate_send
        li      a0, RESULT_TIMEOUT
        j       negotiate_return
negotiate_answer:
        addi    a0, s10, -1
negotiate_return:
        li      s7, 0
        li      s4, 0
        ret

        # switch the TX to width a3 and wait until both directions and the link are there
width_step:
        sw      a3, WIDTH_CMD(s0)
        slli    a2, a3, 2
        or      a2, a2, a3
        li      a1, 0xF
        li      a5, 0
        jal     gp, wait_status
        bnez    a0, 1f
        jal     gp, wait_link_up
1:
        ret

        # change the rate to a3 in the seven steps of the specification, in mode a4
rate_switch:
        li      t2, 0

        # stop new flits (step 1), clearing any stale PHY status first
        li      t0, CMD_PHY_CLEAR
        sw      t0, LINK_CMD(s0)
        lw      t0, LINK_CTRL(s0)
        ori     t0, t0, CTRL_TX_STOP
        sw      t0, LINK_CTRL(s0)

        # wait for the TX to go idle (step 2)
        li      a1, ST_TX_IDLE
        mv      a2, a1
        li      a5, STOP_SETTLE
        jal     gp, wait_status
        check_step

        # freeze the ACK transfer (step 3)
        lw      t0, LINK_CTRL(s0)
        ori     t0, t0, CTRL_ACK_FREEZE
        sw      t0, LINK_CTRL(s0)

        # write rate and clock select together (step 4)
        lw      t0, LINK_CTRL(s0)
        andi    t0, t0, ~(CTRL_RATE | CTRL_CLK_SEL)
        beqz    a3, 1f
        ori     t0, t0, CTRL_RATE | CTRL_CLK_SEL
1:
        sw      t0, LINK_CTRL(s0)

        # wait for both muxes on the new clock and the PHY status, then clear it (step 5)
        li      a1, ST_TX_MUX_G5 | ST_RX_MUX_G5 | ST_TX_MUX_G6 | ST_RX_MUX_G6
        li      a2, ST_TX_MUX_G6 | ST_RX_MUX_G6
        beqz    a3, 1f
        li      a2, ST_TX_MUX_G5 | ST_RX_MUX_G5
1:
        andi    t0, a4, MODE_RESUME
        bnez    t0, 1f
        li      t0, ST_PHY_SEEN
        or      a1, a1, t0
        or      a2, a2, t0
1:
        li      a5, 0
        jal     gp, wait_status
        check_step
        li      t0, CMD_PHY_CLEAR
        sw      t0, LINK_CMD(s0)

        # realign, or retrain when recovering, and wait for the link (step 6)
        li      t0, CMD_REALIGN
        andi    t1, a4, MODE_RECOVER
        beqz    t1, 1f
        li      t0, CMD_RETRAIN
1:
        sw      t0, LINK_CMD(s0)
        jal     gp, wait_link_up
        check_step

        # release the ACK transfer and the TX (step 7)
        lw      t0, LINK_CTRL(s0)
        andi    t0, t0, ~(CTRL_TX_STOP | CTRL_ACK_FREEZE)
        sw      t0, LINK_CTRL(s0)
        mv      a0, t2
rate_switch_return:
        ret

# status waits, called with gp

        # wait for the link to come up once training has had time to start
wait_link_up:
        li      a1, ST_LINK_UP | ST_TX_TRAINING
        li      a2, ST_LINK_UP
        li      a5, LINK_SETTLE

        # wait a5 cycles, then until LINK_STATUS & a1 equals a2, returning 0 or RESULT_TIMEOUT in a0
wait_status:
        lw      s5, TIMER(s0)
1:
        jal     tp, service
        lw      t0, TIMER(s0)
        sub     t0, t0, s5
        bltu    t0, a5, 1b
        lw      s5, TIMER(s0)
2:
        jal     tp, service
        lw      t0, LINK_STATUS(s0)
        and     t0, t0, a1
        beq     t0, a2, 3f
        lw      t0, TIMER(s0)
        sub     t0, t0, s5
        li      t1, STEP_CYCLES
        bltu    t0, t1, 2b
        li      a0, RESULT_TIMEOUT
        jr      gp
3:
        li      a0, 0
        jr      gp

# service routines, called with tp

        # abandon on a lane reset, take an answer to the own request and refuse the partner's requests
service:
        lw      t3, IRQ_STATUS(s0)
        andi    t3, t3, IRQ_LINK_RESET
        bnez    t3, abandon
        lw      t3, OS_RX(s0)
        bgez    t3, 2f
        andi    t4, t3, 0xFF
        srli    t5, t3, 8
        andi    t5, t5, 0xFF
        beqz    s7, 1f
        bne     t5, s6, 1f
        andi    t6, s7, 0xFF
        li      s10, 1
        beq     t4, t6, 2f
        srli    t6, s7, 8
        li      s10, 2
        beq     t4, t6, 2f
        li      s10, 0
1:
        mv      a7, t5
        li      t6, OS_WREQ
        li      a6, OS_WNAK
        beq     t4, t6, send_os
        li      t6, OS_RREQ
        li      a6, OS_RNAK
        beq     t4, t6, send_os
2:
        jr      tp

        # wait until no set is pending, then send type a6 with argument a7 (type 0 only waits)
send_os:
        lw      t3, TIMER(s0)
1:
        lw      t4, IRQ_STATUS(s0)
        andi    t4, t4, IRQ_LINK_RESET
        bnez    t4, abandon
        lw      t4, OS_TX(s0)
        bgez    t4, 2f
        lw      t4, TIMER(s0)
        sub     t4, t4, t3
        li      t5, STEP_CYCLES
        bltu    t4, t5, 1b
        jr      tp
2:
        beqz    a6, 3f
        slli    t4, a7, 8
        or      t4, t4, a6
        sw      t4, OS_TX(s0)
3:
        jr      tp

        # widest width whose lanes 0 to W-1 all aligned, -1 when lane 0 failed
lane_cap:
        lw      t3, LINK_STATUS(s0)
        srli    t3, t3, 16
        li      a0, -1
        andi    t4, t3, 0x01
        bnez    t4, 1f
        li      a0, 0
        andi    t4, t3, 0x02
        bnez    t4, 1f
        li      a0, 1
        andi    t4, t3, 0x0C
        bnez    t4, 1f
        li      a0, 2
        andi    t4, t3, 0xF0
        bnez    t4, 1f
        li      a0, 3
1:
        jr      tp
