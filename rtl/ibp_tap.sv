module ibp_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       mbist_start,
  input  logic       mbist_done,
  input  logic       mbist_running,
  input  logic [9:0] mbist_fail,
  input  logic [7:0] mbist_fail_addr,
  input  logic [3:0] mbist_fail_macro
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IDCODE       = 4'h1;
  localparam logic [3:0] MBIST_CTRL   = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B1D_0001;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  instruction_q;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_shift_next;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_shift_next;
  logic [31:0] capture_value;
  logic        single_bit;
  logic        start_q;
  logic        tdo_q;
  logic        done_sync;
  logic        running_sync;
  logic        running_seen;

  // controller
  always_comb begin
    state_next = state_q;
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // instruction register
  always_comb begin
    ir_shift_next = ir_shift_q;
    if (state_q == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift_q[3:1]};
    end
  end

  // status from clk_core
  ibp_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(tck),
    .d({mbist_running, mbist_done}),
    .q({running_sync, done_sync})
  );

  // The fail fields are held while done is set, so done qualifies them. running falls on the edge
  // on which done rises, and the two bits can pass the synchronizer on different tck edges, so
  // running is captured only while the synchronized done is clear.
  assign running_seen = running_sync && !done_sync;

  always_comb begin
    case (instruction_q)
      IDCODE:       capture_value = IDCODE_VALUE;
      MBIST_CTRL:   capture_value = {31'b0, start_q};
      MBIST_STATUS: capture_value = {8'b0, running_seen, {22{done_sync}} & {mbist_fail_macro, mbist_fail_addr, mbist_fail}, done_sync};
      default:      capture_value = '0;
    endcase
  end

  // one shift register serves every data register, with tdi entering at the selected length
  assign single_bit = instruction_q != IDCODE && instruction_q != MBIST_STATUS;

  always_comb begin
    dr_shift_next = dr_shift_q;
    if (state_q == CAPTURE_DR) begin
      dr_shift_next = capture_value;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_next = {tdi, dr_shift_q[31:1]};
      if (instruction_q == MBIST_STATUS) begin
        dr_shift_next[23] = tdi;
      end
      if (single_bit) begin
        dr_shift_next[0] = tdi;
      end
    end
  end

  always_ff @(posedge tck) begin
    ir_shift_q <= ir_shift_next;
    dr_shift_q <= dr_shift_next;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
      instruction_q <= IDCODE;
      start_q <= 1'b0;
      tdo_q <= 1'b0;
    end else begin
      state_q <= state_next;

      if (state_q == TEST_LOGIC_RESET) begin
        instruction_q <= IDCODE;
      end else if (state_q == UPDATE_IR) begin
        instruction_q <= ir_shift_q;
      end

      if (state_q == TEST_LOGIC_RESET) begin
        start_q <= 1'b0;
      end else if (state_q == UPDATE_DR && instruction_q == MBIST_CTRL) begin
        start_q <= dr_shift_q[0];
      end

      // tdo changes on the rising edge, the chip-level TAP retimes it to the falling edge
      tdo_q <= (state_next == SHIFT_DR && dr_shift_next[0]) || (state_next == SHIFT_IR && ir_shift_next[0]);
    end
  end

  assign tdo = tdo_q;
  assign mbist_start = start_q;

endmodule
