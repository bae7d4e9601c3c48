module cls_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n
);

  logic [1:0] clear_stage;
  logic hold_stage;

  // asynchronous clear
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      clear_stage <= '0;
    end else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // The last two stages have no reset, so the assertion also reaches the
  // logic on a clock edge and every reset of the domain is synchronous.
  always_ff @(posedge clk) begin
    hold_stage <= clear_stage[1];
    rst_n <= hold_stage;
  end

endmodule
