// Ordered-set decode across lanes

module l0p_os_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   header,
  input  logic [127:0] pattern,
  input  logic [7:0]   failed,

  // one bit for each width code
  output logic [3:0]   is_os,
  output logic [3:0]   known,
  output logic [7:0]   os_type,
  output logic [7:0]   os_arg
);

  logic [15:0] lane_pattern [8];
  logic [7:0]  voting;
  logic [7:0]  present;
  logic [7:0]  first;
  logic [7:0]  agree;
  logic [3:0]  is_os_next;
  logic [3:0]  known_next;
  logic [15:0] content;

  function automatic logic [3:0] count_lanes(input logic [7:0] lanes, input int limit);
    logic [3:0] total;
    total = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane < limit) begin
        total = total + 4'(lanes[lane]);
      end
    end
    return total;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_pattern[lane] = pattern[16*lane +: 16];
    end
  end

  // A failed lane is outside the lockstep read and holds a stale word, so it
  // neither votes nor counts towards the lanes that a majority is taken of.
  assign voting = ~failed;
  assign present = header & voting;

  // take the content of the lowest header lane
  assign first = present & (~present + 8'd1);

  always_comb begin
    content = '0;
    for (int lane = 0; lane < 8; lane++) begin
      content = content | (first[lane] ? lane_pattern[lane] : 16'h0000);
    end
  end

  // compare every header lane with it
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      agree[lane] = present[lane] && lane_pattern[lane] == content;
    end
  end

  // take the majority of the voting lanes of each width
  for (genvar code = 0; code < 4; code++) begin : g_width
    logic [4:0] voters;

    assign voters = {1'b0, count_lanes(voting, 1 << code)};
    assign is_os_next[code] = {count_lanes(present, 1 << code), 1'b0} > voters;
    assign known_next[code] = {count_lanes(agree, 1 << code), 1'b0} > voters;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_os <= '0;
      known <= '0;
      os_type <= '0;
      os_arg <= '0;
    end else begin
      is_os <= is_os_next;
      known <= known_next;
      os_type <= content[7:0];
      os_arg <= content[15:8];
    end
  end

endmodule
