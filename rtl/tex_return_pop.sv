module tex_return_pop (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] adv_ready,
  input  logic       pass_present,
  output logic       adv_pop,

  input  logic       pass_collected,
  input  logic       footprint_taken,

  input  logic       border_req,
  output logic       border_access,
  output logic       border_done
);

  // a pop reserves one of six places up to the ret_ pins, so ret_ready low loses no pass.
  // five passes are in flight or at the pins when the next pop is decided, so six places
  // sustain one pop a cycle without ret_ready in the pop term
  localparam int PLACES = 6;

  logic [2:0] committed;

  assign adv_pop = (adv_ready == 4'b1111) && pass_present && (committed < 3'(PLACES)) && !border_access;

  always_ff @(posedge clk) begin
    if (!rst_n)
      committed <= '0;
    else
      committed <= committed + 3'(adv_pop) - 3'(pass_collected) - 3'(footprint_taken);
  end

  // border access: one cycle without a pop, the read data follows in the done cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      border_access <= 1'b0;
      border_done <= 1'b0;
    end else begin
      border_access <= border_req && !border_access && !border_done;
      border_done <= border_access;
    end
  end

  // checked as a step, so that a register that starts above the bound before reset has acted
  // is not judged
  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) committed <= 3'(PLACES) |=> committed <= 3'(PLACES));

endmodule
