// APB registers ID, CTRL and STATUS on pclk. CTRL crosses into the core
// clock and STATUS into pclk through two-stage synchronisers. Read data and
// the error are registered until the access phase completes, so the port needs
// no wait state once apb_pready is up.
module atc_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // Only CTRL has writable bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic [5:0]  status_state,
  input  logic        status_pwr_good,
  input  logic        status_rail_err,
  input  logic        status_init_err,
  input  logic        status_fill_err,
  input  logic        status_inv_err,
  output logic        banks_on,
  output logic        err_clr
);

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h4154_4331;

  // apb_pready clears asynchronously on the APB reset, the registers synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic apb_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        sample;
  logic        ctrl_write;
  logic        ctrl_banks_on;
  logic        ctrl_err_clr;
  logic [5:0]  state_sync;
  logic        pwr_good_sync;
  logic        rail_err_sync;
  logic        init_err_sync;
  logic        fill_err_sync;
  logic        inv_err_sync;
  logic        state_whole;
  logic [2:0]  state_code;
  logic [2:0]  status_code;
  logic [31:0] read_data;
  logic        mapped;

  atc_reset_sync u_reset_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  // CTRL
  assign ctrl_write = apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == CTRL_ADDR;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ctrl_banks_on <= 1'b1;
      ctrl_err_clr <= 1'b0;
    end else if (ctrl_write) begin
      ctrl_banks_on <= apb_pwdata[0];
      ctrl_err_clr <= apb_pwdata[1];
    end
  end

  atc_sync #(
    .WIDTH(2)
  ) u_ctrl_sync (
    .clk(clk),
    .in({ctrl_err_clr, ctrl_banks_on}),
    .out({err_clr, banks_on})
  );

  // STATUS. A sample taken while the state changes has two bits or none set,
  // and the previous state is kept for it.
  atc_sync #(
    .WIDTH(11)
  ) u_status_sync (
    .clk(pclk),
    .in({status_inv_err, status_fill_err, status_init_err, status_rail_err, status_pwr_good, status_state}),
    .out({inv_err_sync, fill_err_sync, init_err_sync, rail_err_sync, pwr_good_sync, state_sync})
  );

  always_comb begin
    state_whole = state_sync != '0 && (state_sync & (state_sync - 6'd1)) == '0;
    state_code = '0;
    for (int i = 0; i < 6; i++) begin
      if (state_sync[i]) begin
        state_code = state_code | 3'(i);
      end
    end
  end

  // The code follows the core through an APB reset, which leaves the core's
  // state as it was, so a read just after the release shows that state
  always_ff @(posedge pclk) begin
    if (state_whole) begin
      status_code <= state_code;
    end
  end

  // Read data
  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (apb_paddr)
      ID_ADDR: begin
        read_data = ID_VALUE;
      end
      CTRL_ADDR: begin
        read_data[0] = ctrl_banks_on;
        read_data[1] = ctrl_err_clr;
      end
      STATUS_ADDR: begin
        read_data[2:0] = status_code;
        read_data[4] = pwr_good_sync;
        read_data[8] = rail_err_sync;
        read_data[9] = init_err_sync;
        read_data[10] = fill_err_sync;
        read_data[11] = inv_err_sync;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // A transfer offered during reset waits for apb_pready, so the read data is
  // taken again in every cycle until the access phase completes.
  assign sample = apb_psel && !(apb_penable && apb_pready);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !apb_psel) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (sample) begin
      apb_prdata <= apb_pwrite ? '0 : read_data;
      apb_pslverr <= !mapped;
    end
  end

endmodule
