module tex_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic [2:0]  ring_in_kind,
  input  logic [15:0] ring_in_addr,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [2:0]  ring_out_kind,
  output logic [15:0] ring_out_addr,
  output logic [63:0] ring_out_data,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [9:0]  cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [63:0] cfg_rdata,

  output logic        ring_reset_in_core
);

  // ring domain resets
  logic ring_sync_rst_n;
  logic node_active;

  tex_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // The synchronizer output asserts asynchronously. It is registered once more so that
  // the pass-through and the node state see the reset at the same edge and the
  // pass-through decision never samples an asynchronous edge.
  always_ff @(posedge ring_clk) begin
    node_active <= ring_sync_rst_n;
  end

  // crossings into the ring domain
  logic core_rst_n_ring;
  logic acknowledge;
  logic acknowledge_ring;

  tex_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_ring)
  );

  tex_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // ring side state
  logic        request;
  logic        response_waiting;
  logic        response_retry;
  logic        access_write;
  logic [9:0]  access_register;
  logic [63:0] access_data;
  logic        access_aborted;
  logic [63:0] core_data;

  // word decode
  logic       in_request;
  logic       in_hop_zero;
  logic       for_node;
  logic       can_accept;
  logic       accept;
  logic       retry;
  logic       insert;
  logic       request_end;
  logic [5:0] hop_next;

  assign in_request = ring_in_valid & (ring_in_kind[2:1] == 2'b00);
  assign in_hop_zero = (ring_in_addr[15:10] == 6'd0);
  assign for_node = in_request & in_hop_zero;
  assign can_accept = node_active & core_rst_n_ring & ~acknowledge_ring & ~request & ~response_waiting;
  assign accept = for_node & can_accept;
  assign retry = for_node & ~can_accept;
  assign insert = ~ring_in_valid & response_waiting;
  assign request_end = request & (acknowledge_ring | ~core_rst_n_ring);
  assign hop_next = ring_in_addr[15:10] - 6'd1;

  // pass-through stage, deliberately without reset
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= (ring_in_valid & ~accept) | insert;

    if (insert) begin
      ring_out_kind <= {response_retry, ~response_retry, access_write};
    end else if (retry) begin
      ring_out_kind <= {2'b10, ring_in_kind[0]};
    end else begin
      ring_out_kind <= ring_in_kind;
    end

    if (insert) begin
      ring_out_addr <= {6'd0, access_register};
    end else if (in_request & ~in_hop_zero) begin
      ring_out_addr <= {hop_next, ring_in_addr[9:0]};
    end else begin
      ring_out_addr <= ring_in_addr;
    end

    if (insert) begin
      ring_out_data <= access_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // request and response flags
  always_ff @(posedge ring_clk) begin
    if (!node_active) begin
      request <= 1'b0;
      response_waiting <= 1'b0;
      response_retry <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (request_end) begin
        request <= 1'b0;
      end

      if (request_end) begin
        response_waiting <= 1'b1;
      end else if (insert) begin
        response_waiting <= 1'b0;
      end

      // a core reset seen before the acknowledge turns the response into a retry
      if (request_end) begin
        response_retry <= acknowledge_ring ? access_aborted : 1'b1;
      end
    end
  end

  // held access fields
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      access_write <= ring_in_kind[0];
      access_register <= ring_in_addr[9:0];
      access_data <= ring_in_data;
    end else if (request & acknowledge_ring & ~access_aborted) begin
      access_data <= access_write ? 64'd0 : core_data;
    end
  end

  // crossing into the core domain
  logic request_core;

  tex_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // core side handshake
  // After a core reset an access starts only once the request has been seen low, so a
  // request raised before the reset never lands late.
  logic access_busy;
  logic request_seen_low;
  logic core_idle;
  logic start;
  logic stale;
  logic finish;
  logic dropped;
  logic core_write;
  logic [9:0] core_register;

  assign core_idle = ~access_busy & ~acknowledge;
  assign start = core_idle & request_core & request_seen_low;
  assign stale = core_idle & request_core & ~request_seen_low;
  assign finish = access_busy & cfg_done;
  assign dropped = request_seen_low | ~request_core;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_busy <= 1'b0;
      acknowledge <= 1'b0;
      request_seen_low <= 1'b0;
    end else begin
      if (start) begin
        access_busy <= 1'b1;
      end else if (finish) begin
        access_busy <= 1'b0;
      end

      if (stale | (finish & ~dropped)) begin
        acknowledge <= 1'b1;
      end else if (~request_core) begin
        acknowledge <= 1'b0;
      end

      if (start) begin
        request_seen_low <= 1'b0;
      end else if (~request_core) begin
        request_seen_low <= 1'b1;
      end
    end
  end

  // A request still high after a core reset was raised before it. It is acknowledged
  // as aborted without an access so that the ring side retries it instead of waiting.
  always_ff @(posedge clk) begin
    if (stale) begin
      access_aborted <= 1'b1;
    end else if (finish) begin
      access_aborted <= 1'b0;
    end
  end

  // access fields held for the core
  always_ff @(posedge clk) begin
    if (start) begin
      core_write <= access_write;
      core_register <= access_register;
      core_data <= access_data;
    end else if (finish & ~core_write) begin
      core_data <= cfg_rdata;
    end
  end

  assign cfg_req = access_busy;
  assign cfg_write = core_write;
  assign cfg_addr = core_register;
  assign cfg_wdata = core_data;

  // ring reset seen in the core domain
  logic ring_rst_n_core;

  tex_reset_sync u_core_ring_reset (
    .clk        (clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_rst_n_core)
  );

  assign ring_reset_in_core = ~ring_rst_n_core;

endmodule
