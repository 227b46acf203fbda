module izola_sync #(
  parameter bit HAS_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;

  if (HAS_RESET) begin : reset_stages
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= data_in;
        stage2_q <= stage1_q;
      end
    end
  end else begin : free_stages
    always_ff @(posedge clk) begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
