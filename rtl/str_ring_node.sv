// Register ring node, used at the top and in every lane
//
// Frames of three bytes pass the node with one ring clock of delay. A request frame for this
// node is taken off the ring, and its access crosses into core_clk by a four-phase request and
// acknowledge handshake while address and data are held. The node then sends a response frame
// in the first ring clock after the acknowledge in which it has nothing to forward.
module str_ring_node (
  // ring side
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [2:0] node_id,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // register side
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       reg_strobe,
  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata,
  input  logic       reg_ready
);

  typedef enum logic [1:0] {
    FORWARD = 2'd0,
    CONSUME = 2'd1,
    DROP    = 2'd2
  } action_t;

  logic       request;
  logic       respond;
  logic [1:0] send_position;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic [7:0] response_data;

  // frame position
  logic [1:0] position;
  logic       aligned;
  logic       header;

  assign header = ring_in_valid && aligned && position == 2'd0;

  // After a ring reset the input may be in the middle of a frame. Frame alignment returns with
  // the first idle input clock, which may come while the node is still in reset, so that a
  // header in the first clock after the release is taken.
  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid) begin
      aligned <= 1'b1;
    end else if (!ring_rst_n) begin
      aligned <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= '0;
    end else if (!ring_in_valid || position == 2'd2) begin
      position <= '0;
    end else begin
      position <= position + 2'd1;
    end
  end

  // frame decision at the header
  logic    busy;
  logic    sending;
  logic    own_request;
  action_t header_action;
  action_t frame_action;
  action_t action;

  assign busy        = request || respond || acknowledge_sync;
  assign sending     = send_position != 2'd0;
  assign own_request = !ring_in_data[7] && ring_in_data[2:0] == node_id;

  // A frame that meets a busy node or a response going out is dropped whole, so the ring never
  // carries a broken frame when a master has more than one access outstanding. The node stays
  // busy until the acknowledge of its last access has fallen, so a new request never meets an
  // old acknowledge.
  always_comb begin
    if (own_request && busy) begin
      header_action = DROP;
    end else if (own_request) begin
      header_action = CONSUME;
    end else if (sending) begin
      header_action = DROP;
    end else begin
      header_action = FORWARD;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      action <= FORWARD;
    end else if (header) begin
      action <= header_action;
    end
  end

  always_comb begin
    if (header) begin
      frame_action = header_action;
    end else begin
      frame_action = action;
    end
  end

  logic forward_now;
  logic consume_now;

  assign forward_now = ring_in_valid && aligned && frame_action == FORWARD;
  assign consume_now = ring_in_valid && aligned && frame_action == CONSUME;

  // These request registers have no reset, because the core side may be sampling them when a
  // ring reset arrives, and a register must never take a mixture of old and new bits.
  logic       request_write;
  logic [7:0] request_addr;
  logic [7:0] request_wdata;

  always_ff @(posedge ring_clk) begin
    if (consume_now && position == 2'd0) begin
      request_write <= ring_in_data[6];
    end
    if (consume_now && position == 2'd1) begin
      request_addr <= ring_in_data;
    end
    if (consume_now && position == 2'd2) begin
      request_wdata <= ring_in_data;
    end
  end

  // handshake, ring side
  logic request_taken;

  assign request_taken = consume_now && position == 2'd2;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      respond <= 1'b0;
    end else begin
      if (request_taken) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end

      if (request && acknowledge_sync) begin
        respond <= 1'b1;
      end else if (send_position == 2'd2) begin
        respond <= 1'b0;
      end
    end
  end

  str_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      send_position  <= '0;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= send_position == 2'd1 ? request_addr : response_data;
      send_position  <= send_position == 2'd1 ? 2'd2 : 2'd0;
    end else if (forward_now) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= ring_in_data;
    end else if (respond) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= {1'b1, request_write, 3'b000, node_id};
      send_position  <= 2'd1;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // handshake, core side
  logic request_sync;
  logic access_active;
  logic start_access;
  logic finish_access;

  str_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign start_access  = request_sync && !access_active && !acknowledge;
  assign finish_access = access_active && !reg_strobe && reg_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_strobe    <= 1'b0;
      access_active <= 1'b0;
      acknowledge   <= 1'b0;
      response_data <= '0;
    end else begin
      reg_strobe <= start_access;

      if (start_access) begin
        access_active <= 1'b1;
      end else if (finish_access) begin
        access_active <= 1'b0;
      end

      if (finish_access) begin
        acknowledge   <= 1'b1;
        response_data <= reg_rdata;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign reg_write = request_write;
  assign reg_addr  = request_addr;
  assign reg_wdata = request_wdata;

endmodule
