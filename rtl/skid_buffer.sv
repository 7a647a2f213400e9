module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             in_transfer;
  logic             out_free;

  assign in_transfer = in_valid & in_ready;
  assign out_free = out_ready | ~out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (out_free) begin
      in_ready <= 1'b1;
      out_valid <= skid_valid | in_transfer;
      skid_valid <= 1'b0;
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_transfer) begin
        out_data <= in_data;
      end
    end else if (in_transfer) begin
      in_ready <= 1'b0;
      skid_valid <= 1'b1;
      skid_data <= in_data;
    end
  end

endmodule
