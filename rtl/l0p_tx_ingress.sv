// TX ingress register

module l0p_tx_ingress (
  input  logic         clk,
  input  logic         load,
  input  logic [511:0] fl_tx_data,
  output logic [511:0] beat,
  output logic [3:0]   escape
);

  localparam logic [15:0] OS_HEADER = 16'hC35A;

  logic [7:0] near_x8;
  logic [3:0] near_x4;
  logic [1:0] near_x2;

  // Return 1 when the word is within two bits of the OS header.
  function automatic logic near_header(input logic [15:0] word);
    logic [15:0] diff;
    logic [3:0]  none;
    logic [3:0]  one;
    logic [3:0]  two;
    logic        low_none;
    logic        low_one;
    logic        low_two;
    logic        high_none;
    logic        high_one;
    logic        high_two;
    diff = word ^ OS_HEADER;

    // count each nibble up to two
    for (int n = 0; n < 4; n++) begin
      none[n] = diff[4*n +: 4] == 4'b0000;
      one[n] = (diff[4*n +: 4] & (diff[4*n +: 4] - 4'd1)) == 4'b0000;
      two[n] = !(&diff[4*n +: 3]) && !(&diff[4*n+1 +: 3])
            && !(diff[4*n] && diff[4*n+1] && diff[4*n+3])
            && !(diff[4*n] && diff[4*n+2] && diff[4*n+3]);
    end

    // join the nibbles in pairs, then the pairs
    low_none = none[0] && none[1];
    low_one = (none[0] && one[1]) || (one[0] && none[1]);
    low_two = (none[0] && two[1]) || (one[0] && one[1]) || (two[0] && none[1]);
    high_none = none[2] && none[3];
    high_one = (none[2] && one[3]) || (one[2] && none[3]);
    high_two = (none[2] && two[3]) || (one[2] && one[3]) || (two[2] && none[3]);
    return (low_none && high_two) || (low_one && high_one) || (low_two && high_none);
  endfunction

  always_ff @(posedge clk) begin
    if (load) begin
      beat <= fl_tx_data;
    end
  end

  // Check the first word of every lane at each width. Lane l starts with
  // bytes l and W+l of beat 0, so only the first 16 bytes matter.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign near_x8[lane] = near_header({beat[8*(8+lane) +: 8], beat[8*lane +: 8]});
    if (lane < 4) begin : g_x4
      assign near_x4[lane] = near_header({beat[8*(4+lane) +: 8], beat[8*lane +: 8]});
    end
    if (lane < 2) begin : g_x2
      assign near_x2[lane] = near_header({beat[8*(2+lane) +: 8], beat[8*lane +: 8]});
    end
  end

  assign escape = {|near_x8, |near_x4, |near_x2, near_header(beat[15:0])};

endmodule
