module nsb_config #(
  parameter logic [15:0] LOAD_INIT_RESET = 16'h1400,
  parameter logic [15:0] LOAD_STEP_RESET = 16'h058E
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        config_write,
  input  logic        config_read,
  input  logic [15:0] config_address,
  input  logic [31:0] config_data,

  input  logic        frame_fault,
  input  logic        pilot_fault,
  input  logic        spacing_fault,
  input  logic        output_overflow,
  input  logic [15:0] beam_status,
  input  logic [15:0] solve_count,
  input  logic [10:0] solve_clocks,
  input  logic        solved,

  input  logic        slot_start,
  output logic        reinit_pending,
  output logic        carrier_changed,
  output logic        look_changed,
  output logic [15:0] forget,
  output logic [15:0] load_init,
  output logic [15:0] load_step,
  output logic [16:0] carrier_bin,
  output logic        hold,
  input  logic [4:0]  look_index,
  output logic [31:0] look_delay,

  input  logic        response_busy,
  output logic        response_valid,
  output logic [15:0] response_address,
  output logic [31:0] response_value
);

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_FORGET = 16'h0002;
  localparam logic [15:0] ADDRESS_LOAD_INIT = 16'h0003;
  localparam logic [15:0] ADDRESS_LOAD_STEP = 16'h0004;
  localparam logic [15:0] ADDRESS_CARRIER_BIN = 16'h0005;
  localparam logic [15:0] ADDRESS_SOLVE_COUNT = 16'h0006;
  localparam logic [15:0] ADDRESS_SOLVE_CLOCKS = 16'h0007;
  localparam logic [15:0] ADDRESS_HOLD = 16'h0008;
  localparam logic [10:0] PAGE_LOOK_DELAY = 11'h008;

  logic        write_forget;
  logic        write_load_init;
  logic        write_load_step;
  logic        write_carrier_bin;
  logic        write_hold;
  logic        write_control;
  logic        write_status;
  logic        write_look_page;
  logic        commit;
  logic        clk_forget;
  logic        clk_load_init;
  logic        clk_load_step;
  logic        clk_carrier_bin;
  logic        clk_hold;
  logic        clk_active;
  logic [15:0] forget_shadow;
  logic [15:0] load_init_shadow;
  logic [15:0] load_step_shadow;
  logic [16:0] carrier_bin_shadow;
  logic        hold_shadow;
  logic [31:0] look_delay_shadow [32];
  logic        look_written;
  logic        commit_request;
  logic        reinit_request;
  logic [5:1]  sticky;
  logic [5:1]  sticky_set;
  logic        carrier_differs;
  logic        carrier_fault;
  logic        carrier_fault_set;
  logic [3:0]  align_fault;
  logic [3:0]  fit_overrun;
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        read_busy;

  assign write_control = config_write && (config_address == ADDRESS_CONTROL);
  assign write_status = config_write && (config_address == ADDRESS_STATUS);
  assign write_forget = config_write && (config_address == ADDRESS_FORGET);
  assign write_load_init = config_write && (config_address == ADDRESS_LOAD_INIT);
  assign write_load_step = config_write && (config_address == ADDRESS_LOAD_STEP);
  assign write_carrier_bin = config_write && (config_address == ADDRESS_CARRIER_BIN);
  assign write_hold = config_write && (config_address == ADDRESS_HOLD);
  assign write_look_page = config_write && (config_address[15:5] == PAGE_LOOK_DELAY);
  assign commit = slot_start && (commit_request || reinit_request);

  // shadow copies; every gate is open during reset so that a simulation that starts in reset
  // still clocks the reset values in
  nsb_clock_gate u_gate_forget (.clk(clk_core), .enable(write_forget || !rst_n), .scan_en(scan_en), .gclk(clk_forget));
  nsb_clock_gate u_gate_load_init (.clk(clk_core), .enable(write_load_init || !rst_n), .scan_en(scan_en), .gclk(clk_load_init));
  nsb_clock_gate u_gate_load_step (.clk(clk_core), .enable(write_load_step || !rst_n), .scan_en(scan_en), .gclk(clk_load_step));
  nsb_clock_gate u_gate_carrier_bin (.clk(clk_core), .enable(write_carrier_bin || !rst_n), .scan_en(scan_en), .gclk(clk_carrier_bin));
  nsb_clock_gate u_gate_hold (.clk(clk_core), .enable(write_hold || !rst_n), .scan_en(scan_en), .gclk(clk_hold));

  always_ff @(posedge clk_forget or negedge rst_n) begin
    if (!rst_n) begin
      forget_shadow <= 16'hFEB8;
    end else begin
      forget_shadow <= config_data[15:0];
    end
  end

  always_ff @(posedge clk_load_init or negedge rst_n) begin
    if (!rst_n) begin
      load_init_shadow <= LOAD_INIT_RESET;
    end else begin
      load_init_shadow <= config_data[15:0];
    end
  end

  always_ff @(posedge clk_load_step or negedge rst_n) begin
    if (!rst_n) begin
      load_step_shadow <= LOAD_STEP_RESET;
    end else begin
      load_step_shadow <= config_data[15:0];
    end
  end

  always_ff @(posedge clk_carrier_bin or negedge rst_n) begin
    if (!rst_n) begin
      carrier_bin_shadow <= 17'd68000;
    end else begin
      carrier_bin_shadow <= config_data[16:0];
    end
  end

  always_ff @(posedge clk_hold or negedge rst_n) begin
    if (!rst_n) begin
      hold_shadow <= 1'b0;
    end else begin
      hold_shadow <= config_data[0];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_look_delay
    logic        write_look;
    logic        clk_look;
    logic [31:0] shadow;

    assign write_look = write_look_page && (config_address[4:0] == 5'(i));

    nsb_clock_gate u_gate (.clk(clk_core), .enable(write_look || !rst_n), .scan_en(scan_en), .gclk(clk_look));

    always_ff @(posedge clk_look or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= 32'd0;
      end else begin
        shadow <= config_data;
      end
    end

    assign look_delay_shadow[i] = shadow;
  end

  // active copies, loaded at a slot start with a request pending
  nsb_clock_gate u_gate_active (.clk(clk_core), .enable(commit || !rst_n), .scan_en(scan_en), .gclk(clk_active));

  always_ff @(posedge clk_active or negedge rst_n) begin
    if (!rst_n) begin
      forget <= 16'hFEB8;
      load_init <= LOAD_INIT_RESET;
      load_step <= LOAD_STEP_RESET;
      carrier_bin <= 17'd68000;
      hold <= 1'b0;
    end else begin
      forget <= forget_shadow;
      load_init <= load_init_shadow;
      load_step <= load_step_shadow;
      carrier_bin <= carrier_bin_shadow;
      hold <= hold_shadow;
    end
  end

  // the comparison that starts the period rewrite, which CARRIER_FAULT shares
  assign carrier_differs = carrier_bin_shadow != carrier_bin;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      carrier_changed <= 1'b0;
    end else if (slot_start) begin
      carrier_changed <= commit && carrier_differs;
    end
  end

  // the active LOOK_DELAY copies are in the solver's memory, which copies the shadows after a commit that
  // includes a LOOK_DELAY write; a write at the commit edge also marks the next commit
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      look_written <= 1'b0;
      look_changed <= 1'b0;
    end else begin
      look_written <= write_look_page || (look_written && !commit);
      if (slot_start) begin
        look_changed <= commit && look_written;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    look_delay <= look_delay_shadow[look_index];
  end

  // requests: a write in the slot start clock stays pending for the next slot
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      reinit_request <= 1'b0;
    end else begin
      commit_request <= (commit_request && !slot_start) || (write_control && config_data[0]);
      reinit_request <= (reinit_request && !slot_start) || (write_control && config_data[1]);
    end
  end

  assign reinit_pending = reinit_request;

  // status
  assign read_busy = response_valid || response_busy;
  assign sticky_set = {output_overflow, config_read && read_busy, spacing_fault, pilot_fault, frame_fault};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      align_fault <= 4'd0;
      fit_overrun <= 4'd0;
    end else begin
      sticky <= (sticky & ~({5{write_status}} & config_data[5:1])) | sticky_set;
      for (int b = 0; b < 4; b++) begin
        align_fault[b] <= beam_status[4*b];
        fit_overrun[b] <= beam_status[4*b+1];
      end
    end
  end

  // CARRIER_FAULT (release 1.4): a slot that takes a COMMIT with no REINIT pending, a new CARRIER_BIN and the
  // HOLD shadow at 1 rewrites the pilot periods under the hold, which leaves the beams unspecified until a REINIT.
  // Written for a metal-only fix: every term is a register or a net that release 1.3's netlist already has.
  assign carrier_fault_set = slot_start && commit_request && !reinit_request && hold_shadow && carrier_differs;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      carrier_fault <= 1'b0;
    end else begin
      carrier_fault <= (carrier_fault && !(write_status && config_data[6])) || carrier_fault_set;
    end
  end

  assign status_value = {16'd0, fit_overrun, align_fault, 1'b0, carrier_fault, sticky, solved};

  // read mux
  always_comb begin
    read_value = 32'd0;
    if (config_address[15:5] == PAGE_LOOK_DELAY) begin
      read_value = look_delay_shadow[config_address[4:0]];
    end else begin
      case (config_address)
        ADDRESS_CONTROL: read_value = {30'd0, reinit_request, commit_request};
        ADDRESS_STATUS: read_value = status_value;
        ADDRESS_FORGET: read_value = {16'd0, forget_shadow};
        ADDRESS_LOAD_INIT: read_value = {16'd0, load_init_shadow};
        ADDRESS_LOAD_STEP: read_value = {16'd0, load_step_shadow};
        ADDRESS_CARRIER_BIN: read_value = {15'd0, carrier_bin_shadow};
        ADDRESS_SOLVE_COUNT: read_value = {16'd0, solve_count};
        ADDRESS_SOLVE_CLOCKS: read_value = {21'd0, solve_clocks};
        ADDRESS_HOLD: read_value = {31'd0, hold_shadow};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= config_read && !read_busy;
    end
  end

  always_ff @(posedge clk_core) begin
    if (config_read && !read_busy) begin
      response_address <= config_address;
      response_value <= read_value;
    end
  end

endmodule
