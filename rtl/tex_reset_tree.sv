module tex_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       core_active,
  output logic [3:0] bank_rst_n,
  output logic       front_rst_n,
  output logic       return_rst_n,
  output logic       miss_rst_n,
  output logic       config_rst_n,
  output logic       ring_core_rst_n
);

  logic sync_rst_n;
  logic root_rst_n;

  tex_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // Closes the ports and holds the fill queue one edge after the pin falls, ahead of the units, and
  // releases ahead of the tree. It is registered so that the pin's asynchronous assertion reaches the
  // synchronizer alone, never the memories' enables or the clock gates behind the ports.
  always_ff @(posedge clk) begin
    core_active <= sync_rst_n;
  end

  always_ff @(posedge clk) begin
    root_rst_n <= sync_rst_n;
  end

  // one leaf per unit, all at one depth so every unit leaves reset at the same edge.
  // the leaves are identical flops and are kept so that synthesis does not merge them.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[bank] <= root_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    front_rst_n <= root_rst_n;
    return_rst_n <= root_rst_n;
    miss_rst_n <= root_rst_n;
    config_rst_n <= root_rst_n;
    ring_core_rst_n <= root_rst_n;
  end

endmodule
