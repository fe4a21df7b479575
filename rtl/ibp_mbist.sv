module ibp_mbist (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        start_sync,
  input  logic        frontend_idle,
  input  logic        update_idle,
  output logic        mbist_enable,
  output logic        retire_hold,
  output logic        engine_active,
  output logic        sweep_request,
  output logic [7:0]  mem_addr,
  output logic        mem_write,
  output logic [63:0] mem_wdata,
  output logic        mem_enable,
  output logic        mem_compare,
  output logic [63:0] mem_expect,
  input  logic [9:0]  mem_mismatch,
  output logic        done,
  output logic        running,
  output logic [9:0]  fail,
  output logic [7:0]  fail_addr,
  output logic [3:0]  fail_macro
);

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    HOLD_RETIRE  = 3'd1,
    DRAIN_UPDATE = 3'd2,
    MARCH        = 3'd3,
    FINISHED     = 3'd4
  } phase_t;

  logic       mbist_enable_q;
  logic       running_q;
  logic       sweep_q;
  phase_t     phase_q;
  logic       starting;

  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       write_q;
  logic       single_op;
  logic       descending;
  logic       turning;
  logic       step;
  logic       element_end;
  logic       march_end;

  logic       compare_q;
  logic       expect_q;
  logic [7:0] read_address_q;
  logic       done_q;
  logic [9:0] fail_q;
  logic [7:0] fail_addr_q;
  logic [3:0] fail_macro_q;
  logic [3:0] first_macro;

  // enable and drain
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mbist_enable_q <= 1'b0;
      running_q <= 1'b0;
      sweep_q <= 1'b0;
    end else begin
      mbist_enable_q <= start_sync;
      running_q <= start_sync && mbist_enable_q && phase_q != FINISHED;
      sweep_q <= mbist_enable_q && !start_sync;
    end
  end

  // frontend_idle is trusted only once running_q is set, a cycle after the enable, so that a
  // request accepted while fe_ready was still high is already in P0
  always_ff @(posedge clk) begin
    if (!core_reset_n || !start_sync) begin
      phase_q <= IDLE;
    end else begin
      case (phase_q)
        IDLE:         if (running_q && frontend_idle) phase_q <= HOLD_RETIRE;
        HOLD_RETIRE:  phase_q <= DRAIN_UPDATE;
        DRAIN_UPDATE: if (update_idle) phase_q <= MARCH;
        MARCH:        if (march_end) phase_q <= FINISHED;
        default:      phase_q <= phase_q;
      endcase
    end
  end

  assign starting = phase_q == IDLE && mbist_enable_q;

  // march sequencer
  assign single_op = element_q == 3'd0 || element_q == 3'd5;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign turning = element_q == 3'd2 || element_q == 3'd4;
  assign step = single_op || write_q;
  assign element_end = step && address_q == {8{!descending}};
  assign march_end = element_end && element_q == 3'd5;

  // the address holds where the direction turns, since both elements start at the same end
  always_ff @(posedge clk) begin
    if (phase_q == DRAIN_UPDATE) begin
      element_q <= 3'd0;
      address_q <= 8'd0;
      write_q <= 1'b1;
    end else if (phase_q == MARCH) begin
      write_q <= single_op ? element_q == 3'd0 && !element_end : !write_q;
      if (element_end) begin
        element_q <= element_q + 3'd1;
      end
      if (step && !(element_end && turning)) begin
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end
    end
  end

  // read compare, a cycle behind the read
  // odd elements write ones, and every read expects the opposite of its element's write
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= phase_q == MARCH && !write_q;
    end
    expect_q <= !element_q[0];
    read_address_q <= address_q;
  end

  always_comb begin
    first_macro = 4'd0;
    for (int m = 9; m >= 0; m--) begin
      if (mem_mismatch[m]) begin
        first_macro = 4'(m);
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!core_reset_n || starting) begin
      done_q <= 1'b0;
      fail_q <= '0;
      fail_addr_q <= '0;
      fail_macro_q <= '0;
    end else begin
      if (phase_q == FINISHED) begin
        done_q <= 1'b1;
      end
      fail_q <= fail_q | mem_mismatch;
      if (fail_q == '0 && mem_mismatch != '0) begin
        fail_addr_q <= read_address_q;
        fail_macro_q <= first_macro;
      end
    end
  end

  assign mbist_enable = mbist_enable_q;
  assign retire_hold = phase_q != IDLE;
  assign engine_active = phase_q == MARCH || phase_q == FINISHED;
  assign sweep_request = sweep_q;

  assign mem_addr = address_q;
  assign mem_write = write_q;
  assign mem_wdata = {64{element_q[0]}};
  assign mem_enable = phase_q == MARCH;
  assign mem_compare = compare_q;
  assign mem_expect = {64{expect_q}};

  assign done = done_q;
  assign running = running_q;
  assign fail = fail_q;
  assign fail_addr = fail_addr_q;
  assign fail_macro = fail_macro_q;

endmodule
