// Ordered-set decode across lanes

module l0p_os_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   header,
  input  logic [127:0] pattern,

  // one bit for each width code
  output logic [3:0]   is_os,
  output logic [3:0]   known,
  output logic [7:0]   os_type,
  output logic [7:0]   os_arg
);

  logic [15:0] lane_pattern [8];
  logic [3:0]  first;
  logic [7:0]  agree [4];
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

  // A majority needs 1 of x1, 2 of x2, 3 of x4 and 5 of x8.
  assign is_os_next[0] = header[0];
  assign is_os_next[1] = header[0] && header[1];
  assign is_os_next[2] = count_lanes(header, 4) >= 4'd3;
  assign is_os_next[3] = count_lanes(header, 8) >= 4'd5;

  // Only lanes 0 to 3 can be the lowest header lane of a majority.
  assign first[0] = header[0];
  assign first[1] = !header[0] && header[1];
  assign first[2] = !header[0] && !header[1] && header[2];
  assign first[3] = !header[0] && !header[1] && !header[2] && header[3];

  // compare each candidate with the lanes above it
  always_comb begin
    for (int candidate = 0; candidate < 4; candidate++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane == candidate) begin
          agree[candidate][lane] = 1'b1;
        end else if (lane > candidate) begin
          agree[candidate][lane] = header[lane] && lane_pattern[lane] == lane_pattern[candidate];
        end else begin
          agree[candidate][lane] = 1'b0;
        end
      end
    end
  end

  // count agreeing lanes for each width
  assign known_next[0] = first[0];
  assign known_next[1] = first[0] && agree[0][1];
  assign known_next[2] = (first[0] && count_lanes(agree[0], 4) >= 4'd3)
                      || (first[1] && count_lanes(agree[1], 4) >= 4'd3);
  assign known_next[3] = (first[0] && count_lanes(agree[0], 8) >= 4'd5)
                      || (first[1] && count_lanes(agree[1], 8) >= 4'd5)
                      || (first[2] && count_lanes(agree[2], 8) >= 4'd5)
                      || (first[3] && count_lanes(agree[3], 8) >= 4'd5);

  // take the content of the lowest header lane
  always_comb begin
    content = '0;
    for (int candidate = 0; candidate < 4; candidate++) begin
      content = content | (first[candidate] ? lane_pattern[candidate] : 16'h0000);
    end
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
