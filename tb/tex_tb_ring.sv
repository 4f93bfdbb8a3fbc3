module tex_tb_ring
  import tex_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [2:0]  ring_in_kind,
  output logic [15:0] ring_in_addr,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [2:0]  ring_out_kind,
  input  logic [15:0] ring_out_addr,
  input  logic [63:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [9:0] PROBE_REGISTER = 10'h3ff;
  localparam int TIMEOUT_CYCLES = 1024;

  // knobs, set by the bench top
  int          foreign_percent = 0;
  int          probe_percent = 0;
  int          resend_gap_max = 2;
  logic [63:0] seed = 64'h0fed_cba9_8765_4321;

  // access from the bench top
  bit          request_pending = 1'b0;
  bit          request_write = 1'b0;
  logic [9:0]  request_register = '0;
  logic [63:0] request_data = '0;
  bit          request_done = 1'b0;
  logic [63:0] request_rdata = '0;
  longint      request_start = 0;
  int          request_timeouts = 0;
  int          request_takes = 0;
  longint      request_cycles = 0;

  // node state as the bench sees it
  bit          in_flight = 1'b0;
  logic [15:0] in_flight_addr = '0;
  longint      in_flight_since = 0;
  bit          cancelled = 1'b0;
  bit          timed_out = 1'b0;
  longint      ring_cycle = 0;
  longint      last_response = -1000;
  longint      last_ring_reset = -1000;
  longint      last_core_reset = -1000;
  longint      last_cancel = -1000;
  int          core_low_cycles = 0;
  int          resend_wait = 0;

  // word driven in the previous cycle
  bit          sent_valid = 1'b0;
  logic [2:0]  sent_kind = '0;
  logic [15:0] sent_addr = '0;
  logic [63:0] sent_data = '0;
  bit          sent_own = 1'b0;
  bit          sent_probe = 1'b0;

  // counts
  int          responses = 0;
  int          retries = 0;
  int          reset_retries = 0;
  int          retry_answers = 0;
  int          probe_retries = 0;
  int          passed_words = 0;
  int          hop_words = 0;
  int          cancels = 0;
  int          timeouts = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL: ring cycle %0d: %s", ring_cycle, message);
    $display("BENCH FAIL");
    $error("ring: %s", message);
  endfunction

  function automatic string word_text(input bit valid, input logic [2:0] kind, input logic [15:0] addr,
                                      input logic [63:0] data);
    if (!valid) return "empty";
    return $sformatf("kind %0d hop %0d register %03h data %016h", kind, addr[15:10], addr[9:0], data);
  endfunction

  function automatic void expect_word(input bit valid, input logic [2:0] kind, input logic [15:0] addr,
                                      input logic [63:0] data);
    if (ring_out_valid !== valid || ring_out_kind !== kind || ring_out_addr !== addr || ring_out_data !== data) begin
      fail($sformatf("ring_out %s, expected %s",
                     word_text(ring_out_valid, ring_out_kind, ring_out_addr, ring_out_data),
                     word_text(valid, kind, addr, data)));
    end
  endfunction

  function automatic void finish_access(input logic [63:0] rdata);
    in_flight = 1'b0;
    timed_out = 1'b0;
    request_pending = 1'b0;
    request_rdata = rdata;
    request_cycles = ring_cycle - request_start;
    request_done = 1'b1;
  endfunction

  // a word in a slot that the bench left empty: a response, or a retry that answers an access
  // the core's reset interrupted
  function automatic void take_response();
    logic [2:0] kind;
    bit waiting;
    waiting = in_flight || timed_out;
    kind = request_write ? 3'd3 : 3'd2;
    if (waiting && !cancelled && ring_out_kind == {1'b1, 1'b0, request_write} &&
        ring_out_addr == {6'd0, request_register}) begin
      in_flight = 1'b0;
      retry_answers++;
      request_pending = 1'b1;
      resend_wait = random_below(seed, resend_gap_max + 1);
      return;
    end
    if (!waiting) begin
      fail($sformatf("ring_out %s with no access outstanding",
                     word_text(ring_out_valid, ring_out_kind, ring_out_addr, ring_out_data)));
      return;
    end
    if (cancelled) begin
      fail($sformatf("ring_out %s answers the access of register %03h that a ring reset cancelled",
                     word_text(ring_out_valid, ring_out_kind, ring_out_addr, ring_out_data), request_register));
      return;
    end
    if (ring_out_kind != kind || ring_out_addr != {6'd0, request_register}) begin
      fail($sformatf("ring_out %s, expected the %s of register %03h",
                     word_text(ring_out_valid, ring_out_kind, ring_out_addr, ring_out_data),
                     request_write ? "write acknowledgment" : "read response", request_register));
      return;
    end
    if (request_write && ring_out_data != 64'd0) begin
      fail($sformatf("write acknowledgment of register %03h carries data %016h", request_register, ring_out_data));
    end
    last_response = ring_cycle;
    responses++;
    finish_access(ring_out_data);
  endfunction

  // one access, repeated after a retry or a time-out until it is answered
  task automatic access(input bit write, input logic [9:0] register, input logic [63:0] data,
                        output logic [63:0] rdata);
    request_write = write;
    request_register = register;
    request_data = data;
    request_done = 1'b0;
    request_start = ring_cycle;
    request_timeouts = 0;
    request_takes = 0;
    request_pending = 1'b1;
    while (!request_done) @(negedge ring_clk);
    rdata = request_rdata;
  endtask

  function automatic bit idle();
    return !request_pending && !in_flight && !timed_out && !(sent_valid && sent_own);
  endfunction

  function automatic void check_output();
    if (!sent_valid) begin
      if (ring_out_valid) take_response();
    end else if (sent_kind >= 3'd2) begin
      expect_word(1'b1, sent_kind, sent_addr, sent_data);
      passed_words++;
    end else if (sent_addr[15:10] != 6'd0) begin
      expect_word(1'b1, sent_kind, {sent_addr[15:10] - 6'd1, sent_addr[9:0]}, sent_data);
      hop_words++;
    end else begin
      bit retried;
      retried = ring_out_valid && ring_out_kind == sent_kind + 3'd4 && ring_out_addr == sent_addr &&
                ring_out_data == sent_data;
      if (retried) begin
        bit cause;
        cause = in_flight || timed_out || (ring_cycle - last_response) <= 8 || (ring_cycle - last_ring_reset) <= 6 ||
                (ring_cycle - last_core_reset) <= 16 || (ring_cycle - last_cancel) <= 40;
        if (!cause) begin
          fail($sformatf("request for register %03h passed on as a retry with no access outstanding and no reset",
                         sent_addr[9:0]));
        end
        if (sent_probe) probe_retries++;
        if (sent_own) begin
          if ((ring_cycle - last_ring_reset) <= 6 || (ring_cycle - last_core_reset) <= 16) begin
            reset_retries++;
          end else begin
            retries++;
          end
          request_pending = 1'b1;
          resend_wait = random_below(seed, resend_gap_max + 1);
        end
      end else begin
        if (ring_out_valid) take_response();
        if (sent_probe) begin
          fail("second request for this node taken while an access is outstanding");
        end else if (in_flight) begin
          fail("request taken while an earlier access has not been answered");
        end else if (!ring_rst_n) begin
          fail($sformatf("request for register %03h taken while the node is in ring reset", sent_addr[9:0]));
        end else if (core_low_cycles >= 4) begin
          fail($sformatf("request for register %03h taken while the core is in reset", sent_addr[9:0]));
        end
        if (sent_own) begin
          in_flight = 1'b1;
          in_flight_addr = sent_addr;
          in_flight_since = ring_cycle;
          cancelled = 1'b0;
          timed_out = 1'b0;
          request_takes++;
        end
      end
    end
  endfunction

  function automatic void drive_foreign();
    logic [63:0] r;
    logic [2:0] kind;
    logic [5:0] hop;
    logic [63:0] data;
    r = random_next(seed);
    data = random_next(seed);
    kind = r[2:0];
    hop = r[8:3];
    if (kind <= 3'd1 && hop == 6'd0) hop = 6'd1 + 6'(r[12:9]);
    ring_in_valid <= 1'b1;
    ring_in_kind <= kind;
    ring_in_addr <= {hop, r[22:13]};
    ring_in_data <= data;
    sent_valid = 1'b1;
    sent_kind = kind;
    sent_addr = {hop, r[22:13]};
    sent_data = data;
    sent_own = 1'b0;
    sent_probe = 1'b0;
  endfunction

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) last_ring_reset = ring_cycle;
    if (!rst_n) begin
      last_core_reset = ring_cycle;
      core_low_cycles++;
    end else begin
      core_low_cycles = 0;
    end

    // the node's pass-through and response state are judged once its own reset has acted, three edges
    // into the power-up reset, since a netlist may start from any state
    if (ring_cycle >= 4) check_output();

    // A ring reset cancels the node's access. The bench still waits for the time-out, as a
    // requester that cannot see the reset must, and from now on no answer may come.
    if (!ring_rst_n && in_flight && !cancelled) begin
      cancelled = 1'b1;
      cancels++;
      last_cancel = ring_cycle;
    end

    // time-out and repeat
    if (in_flight && ring_cycle - in_flight_since >= TIMEOUT_CYCLES) begin
      if (!cancelled) begin
        fail($sformatf("no answer to the access of register %03h within %0d cycles, and no ring reset cancelled it",
                       in_flight_addr[9:0], TIMEOUT_CYCLES));
      end
      in_flight = 1'b0;
      timed_out = !cancelled;
      cancelled = 1'b0;
      timeouts++;
      request_timeouts++;
      request_pending = 1'b1;
      resend_wait = 0;
    end
    if (!request_done && (request_pending || in_flight || timed_out) &&
        ring_cycle - request_start == 3 * TIMEOUT_CYCLES) begin
      fail($sformatf("access of register %03h not answered after %0d cycles (%0d takes, %0d time-outs)",
                     request_register, 3 * TIMEOUT_CYCLES, request_takes, request_timeouts));
    end

    // next word
    if (resend_wait > 0) resend_wait--;
    if (request_pending && !in_flight && resend_wait == 0) begin
      ring_in_valid <= 1'b1;
      ring_in_kind <= {2'b00, request_write};
      ring_in_addr <= {6'd0, request_register};
      ring_in_data <= request_data;
      sent_valid = 1'b1;
      sent_kind = {2'b00, request_write};
      sent_addr = {6'd0, request_register};
      sent_data = request_data;
      sent_own = 1'b1;
      sent_probe = 1'b0;
      request_pending = 1'b0;
    end else if (in_flight && !cancelled && random_percent(seed, probe_percent)) begin
      ring_in_valid <= 1'b1;
      ring_in_kind <= 3'd0;
      ring_in_addr <= {6'd0, PROBE_REGISTER};
      ring_in_data <= 64'd0;
      sent_valid = 1'b1;
      sent_kind = 3'd0;
      sent_addr = {6'd0, PROBE_REGISTER};
      sent_data = 64'd0;
      sent_own = 1'b0;
      sent_probe = 1'b1;
    end else if (random_percent(seed, foreign_percent)) begin
      drive_foreign();
    end else begin
      logic [63:0] r;
      r = random_next(seed);
      ring_in_valid <= 1'b0;
      ring_in_kind <= r[2:0];
      ring_in_addr <= r[18:3];
      ring_in_data <= random_next(seed);
      sent_valid = 1'b0;
      sent_own = 1'b0;
      sent_probe = 1'b0;
    end
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  end

endmodule
