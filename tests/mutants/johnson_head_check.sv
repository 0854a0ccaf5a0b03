// Property of gjk_johnson for the formal run: an issued operation reads the simplex head only in the cycle
// after the head was loaded
module johnson_head_check (
  input logic clk,
  input logic rst_n,
  input logic issue,
  input logic head_selected,
  input logic head_load
);

  logic started = 1'b0;
  logic loaded_before = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    loaded_before <= head_load;
  end

  // every run starts in reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (started && rst_n && issue && head_selected) begin
      assert (loaded_before);
    end
  end

  // the read happens at all
  always_comb begin
    if (started) begin
      cover (rst_n && issue && head_selected);
    end
  end

endmodule

bind gjk_johnson johnson_head_check u_head_check (
  .clk(clk),
  .rst_n(rst_n),
  .issue(issue),
  .head_selected(select_a[SOURCE_HEAD] || select_b[SOURCE_HEAD]),
  .head_load(return_valid && return_word == 2'd0)
);
