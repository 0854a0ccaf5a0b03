// Lane-to-bank crossbar of the GJK cluster.
// Address bits 1:0 pick the bank and bits 9:2 the word. A hull write always gets its bank, then the lanes are
// served in index order, and a lane that finds its bank taken is refused and repeats its request. The bank each
// lane read from is kept for one cycle so that the macro's read data returns to that lane.
module gjk_xbar
  import gjk_pkg::*;
(
  input  logic clk,

  input  logic [LANES-1:0] lane_request,
  input  logic [LANES-1:0][9:0] lane_address,
  output logic [LANES-1:0] lane_grant,
  output logic [LANES-1:0][63:0] lane_read_data,

  input  logic hull_write,
  input  logic [9:0] hull_address,
  input  logic [63:0] hull_data,

  output logic [BANKS-1:0] bank_enable,
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][7:0] bank_address,
  output logic [63:0] bank_write_data,
  input  logic [BANKS-1:0][63:0] bank_read_data
);

  logic [BANKS-1:0] bank_taken;
  logic [LANES-1:0][1:0] read_bank;

  // arbitration
  always_comb begin
    bank_taken = '0;
    if (hull_write) begin
      bank_taken[hull_address[1:0]] = 1'b1;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_grant[lane] = lane_request[lane] && !bank_taken[lane_address[lane][1:0]];
      if (lane_grant[lane]) begin
        bank_taken[lane_address[lane][1:0]] = 1'b1;
      end
    end
  end

  // bank select
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = hull_write && hull_address[1:0] == 2'(bank);
      bank_enable[bank] = bank_write[bank];
      bank_address[bank] = bank_write[bank] ? hull_address[9:2] : 8'd0;

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_grant[lane] && lane_address[lane][1:0] == 2'(bank)) begin
          bank_enable[bank] = 1'b1;
          bank_address[bank] = bank_address[bank] | lane_address[lane][9:2];
        end
      end
    end
  end

  assign bank_write_data = hull_data;

  // return path
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_bank[lane] <= lane_address[lane][1:0];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read_data[lane] = bank_read_data[read_bank[lane]];
    end
  end

endmodule
