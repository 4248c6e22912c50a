// Scan shift testbench

`timescale 1ns/1ps

module l0p_scan_tb;

  localparam int CHAINS = 16;
  localparam int HISTORY = 16384;

  logic pclk_g6 = 1'b0;
  logic pclk_g5 = 1'b0;
  logic apb_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic link_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  logic         fl_tx_clk;
  logic         fl_rx_clk;
  logic [511:0] fl_tx_data = '0;
  logic         fl_tx_valid = 1'b0;
  logic         fl_tx_ready;
  logic [7:0]   fl_tx_backlog = '0;
  logic [511:0] fl_rx_data;
  logic         fl_rx_valid;
  logic         fl_rx_ready = 1'b1;
  logic         fl_ack_valid = 1'b0;
  logic         fl_ack_nak = 1'b0;
  logic [9:0]   fl_ack_seq = '0;
  logic [511:0] pipe_tx_data;
  logic [7:0]   pipe_tx_data_valid;
  logic [7:0]   pipe_tx_start_block;
  logic [15:0]  pipe_tx_sync_header;
  logic [7:0]   pipe_tx_elec_idle;
  logic [511:0] pipe_rx_data = '0;
  logic [7:0]   pipe_rx_data_valid = '0;
  logic [7:0]   pipe_rx_start_block = '0;
  logic [15:0]  pipe_rx_sync_header = '0;
  logic [7:0]   pipe_rx_elec_idle = '0;
  logic         pipe_rate;
  logic         pipe_phy_status = 1'b0;
  logic [15:0]  pipe_power_down;
  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  twinberry_l0p dut (.*);

  integer flush_cycles = 2048;
  integer pattern_cycles = 256;
  integer expected_flops = -1;
  integer seed = 1;
  integer errors = 0;
  integer cycle;
  integer bit_index;
  integer total;
  integer longest;
  integer chain;
  integer length [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  logic [CHAINS-1:0] flushed;
  logic [CHAINS-1:0] history [0:HISTORY-1];
  logic expected;
  logic done;

  // Shift on the rising edge of scan_clk. Inputs change and outputs are read at the falling
  // edge, and the functional clocks stay low as on a tester.
  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    #5.0 scan_clk = 1'b1;
    #5.0 scan_clk = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("flush=%d", flush_cycles));
    void'($value$plusargs("pattern=%d", pattern_cycles));
    void'($value$plusargs("flops=%d", expected_flops));
    void'($value$plusargs("seed=%d", seed));
    if (flush_cycles + pattern_cycles > HISTORY) begin
      $display("scan_tb: FAIL: %0d cycles do not fit the history of %0d", flush_cycles + pattern_cycles, HISTORY);
      $finish;
    end
    #10.0;

    // Flush every chain with zeros
    $display("scan_tb: test_mode and scan_en high, flushing %0d cycles of zeros", flush_cycles);
    for (cycle = 0; cycle < flush_cycles; cycle++)
      shift('0);
    flushed = scan_out;
    $display("scan_tb: after the flush scan_out is %b", flushed);
    for (chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (flushed[chain] !== 1'b0 && flushed[chain] !== 1'b1) begin
        errors++;
        $display("scan_tb: FAIL: chain %0d gives %b after the flush", chain, flushed[chain]);
      end
    end

    // Shift a marker of ones followed by a random pattern. The marker comes out after a
    // chain's length and flips the output from its flushed value, because every flop
    // inverts and the flushed value already carries the parity. Each later output is then
    // compared with the input one chain length before, inverted for an odd length.
    $display("scan_tb: shifting a marker and %0d pattern bits", pattern_cycles);
    done = 1'b0;
    for (cycle = 0; cycle < flush_cycles + pattern_cycles && !done; cycle++) begin
      history[cycle] = cycle == 0 ? '1 : CHAINS'($urandom(seed));
      shift(history[cycle]);
      done = 1'b1;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0) begin
          if (scan_out[chain] !== flushed[chain] && cycle < flush_cycles) begin
            length[chain] = cycle + 1;
            checked[chain] = 1;
            if (scan_out[chain] !== ~flushed[chain]) begin
              mismatches[chain]++;
              $display("scan_tb: FAIL: chain %0d reads %b at the marker", chain, scan_out[chain]);
            end
          end
        end else if (checked[chain] < pattern_cycles) begin
          bit_index = cycle + 1 - length[chain];
          expected = history[bit_index][chain] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3)
              $display("scan_tb: FAIL: chain %0d, pattern bit %0d reads %b, expected %b",
                       chain, bit_index, scan_out[chain], expected);
            mismatches[chain]++;
          end
          checked[chain]++;
        end
        if (checked[chain] < pattern_cycles)
          done = 1'b0;
      end
      if (cycle % 256 == 255)
        $display("scan_tb: %0d cycles shifted", cycle + 1);
    end

    // Report each chain
    total = 0;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        errors++;
        $display("scan_tb: chain %2d: FAIL, the marker never came out in %0d cycles", chain, flush_cycles);
      end else begin
        errors += mismatches[chain];
        if (checked[chain] < pattern_cycles)
          errors++;
        total += length[chain];
        if (length[chain] > longest)
          longest = length[chain];
        $display("scan_tb: chain %2d: %4d flops, %s output, %0d of %0d pattern bits wrong",
                 chain, length[chain], length[chain] % 2 ? "inverted" : "true", mismatches[chain], checked[chain]);
      end
    end
    $display("scan_tb: %0d flops on %0d chains, longest %0d, %0d cycles shifted after the flush", total, CHAINS, longest, cycle);
    if (expected_flops >= 0 && total != expected_flops) begin
      errors++;
      $display("scan_tb: FAIL: the chains hold %0d flops, the netlist has %0d scan flops", total, expected_flops);
    end
    if (errors == 0)
      $display("scan_tb: PASS");
    else
      $display("scan_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
