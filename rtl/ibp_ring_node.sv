module ibp_ring_node (
  input  logic              ring_clk,
  input  logic              ring_reset_n,
  input  logic              ring_in_valid,
  input  logic              ring_in_write,
  input  logic              ring_in_ack,
  input  logic [15:0]       ring_in_addr,
  input  logic [31:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic              ring_out_write,
  output logic              ring_out_ack,
  output logic [15:0]       ring_out_addr,
  output logic [31:0]       ring_out_data,
  input  logic              clk_core,
  input  logic              core_reset_n,
  input  logic              ring_reset_core_n,
  input  logic [14:0][31:0] counts,
  output logic [12:0]       control
);

  localparam logic [7:0]  NODE_WINDOW   = 8'h1C;
  localparam logic [31:0] ID_VALUE      = 32'h1B1D_0001;
  localparam logic [12:0] CONTROL_RESET = 13'h08C7;

  logic              select_id;
  logic              select_control;
  logic              select_snapshot;
  logic              select_count;
  logic              taken;
  logic              control_write;
  logic              snapshot_write;
  logic              pending;
  logic [31:0]       count_value;
  logic [31:0]       read_value;

  logic              out_valid_q;
  logic              out_write_q;
  logic              out_ack_q;
  logic [15:0]       out_addr_q;
  logic [31:0]       out_data_q;
  logic [12:0]       control_q;
  logic              config_toggle_q;
  logic              config_announced_q;
  logic              snapshot_request_q;
  logic              snapshot_ack_sync;

  logic              config_toggle_sync;
  logic              config_seen_q;
  logic [12:0]       control_core_q;
  logic              snapshot_request_sync;
  logic              snapshot_ack_q;
  logic [14:0][31:0] snapshot_q;

  // address decode
  assign select_id = ring_in_addr[7:0] == 8'h00;
  assign select_control = ring_in_addr[7:0] == 8'h01;
  assign select_snapshot = ring_in_addr[7:0] == 8'h02;
  assign select_count = ring_in_addr[7:4] == 4'h1 && ring_in_addr[3:0] != 4'hF;
  assign taken = ring_in_valid && ring_in_addr[15:8] == NODE_WINDOW
    && (select_id || select_control || select_snapshot || select_count);
  assign control_write = taken && ring_in_write && select_control;
  assign snapshot_write = taken && ring_in_write && select_snapshot;
  assign pending = snapshot_request_q || snapshot_ack_sync;

  // read data
  always_comb begin
    count_value = '0;
    for (int i = 0; i < 15; i++) begin
      if (ring_in_addr[3:0] == 4'(i)) begin
        count_value = snapshot_q[i];
      end
    end
  end

  // snapshot registers are read only once the ack has crossed, so a read while pending returns zero
  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end else if (select_control) begin
      read_value[12:0] = control_q;
    end else if (select_snapshot) begin
      read_value[0] = pending;
    end else if (select_count && !pending) begin
      read_value = count_value;
    end
  end

  // packet stage
  always_ff @(posedge ring_clk) begin
    out_write_q <= ring_in_write;
    out_ack_q <= ring_in_ack || taken;
    out_addr_q <= ring_in_addr;
    out_data_q <= taken && !ring_in_write ? read_value : ring_in_data;
  end

  // configuration and snapshot request
  // the toggle flips once after release so that the core copy takes the reset value, and the
  // snapshot request is a level that only the returning ack or the ring reset takes down
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid_q <= 1'b0;
      control_q <= CONTROL_RESET;
      config_toggle_q <= 1'b0;
      config_announced_q <= 1'b0;
      snapshot_request_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
      config_announced_q <= 1'b1;
      if (control_write) begin
        control_q <= ring_in_data[12:0];
      end
      if (control_write || !config_announced_q) begin
        config_toggle_q <= !config_toggle_q;
      end
      if (snapshot_ack_sync) begin
        snapshot_request_q <= 1'b0;
      end else if (snapshot_write) begin
        snapshot_request_q <= 1'b1;
      end
    end
  end

  assign ring_out_valid = out_valid_q && ring_reset_n;
  assign ring_out_write = out_write_q;
  assign ring_out_ack = out_ack_q;
  assign ring_out_addr = out_addr_q;
  assign ring_out_data = out_data_q;

  // crossings
  ibp_sync u_config_sync (
    .clk(clk_core),
    .d(config_toggle_q),
    .q(config_toggle_sync)
  );

  ibp_sync u_request_sync (
    .clk(clk_core),
    .d(snapshot_request_q),
    .q(snapshot_request_sync)
  );

  ibp_sync u_ack_sync (
    .clk(ring_clk),
    .d(snapshot_ack_q),
    .q(snapshot_ack_sync)
  );

  // core copy of CONTROL
  // The copy belongs to the ring, so only the ring reset, released in clk_core, returns it to its
  // reset value. The core reset leaves it alone, and a write taken during that reset still lands.
  always_ff @(posedge clk_core) begin
    config_seen_q <= config_toggle_sync;
    if (!ring_reset_core_n) begin
      control_core_q <= CONTROL_RESET;
    end else if (config_toggle_sync != config_seen_q) begin
      control_core_q <= control_q;
    end
  end

  assign control = control_core_q;

  // In reset the ack may fall with the request but never rise, so the ring side never sees it
  // move against the request, and it still clears at power-up once the ring reset has cleared
  // the request.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      snapshot_ack_q <= snapshot_ack_q && snapshot_request_sync;
    end else begin
      snapshot_ack_q <= snapshot_request_sync;
    end
  end

  // the snapshot is read by the ring, so like the CONTROL copy it takes the ring reset alone
  always_ff @(posedge clk_core) begin
    if (!ring_reset_core_n) begin
      snapshot_q <= '0;
    end else if (core_reset_n && snapshot_request_sync != snapshot_ack_q) begin
      snapshot_q <= counts;
    end
  end

endmodule
