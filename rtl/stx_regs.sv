// ============================================================================
// stx_regs.sv  Configuration, status, counters and memory write bus
// ============================================================================

module stx_regs
  import stx_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      axi_rst_sync_n,
  input  logic                                      hold_s,

  // request hand-off from the AXI front end
  input  logic                                      req,
  input  logic                                      req_write,
  input  logic [15:0]                               req_addr,
  input  logic [31:0]                               req_wdata,
  input  logic [3:0]                                req_wstrb,
  output logic                                      ack,
  output logic                                      ack_error,
  output logic [31:0]                               ack_rdata,
  output logic                                      clk_ready,
  input  logic                                      core_ready,

  // configuration
  output logic                                      cfg_enable,
  output logic [12:0]                               cfg_noise_thr,
  output logic [12:0]                               cfg_amp_thr,
  output logic [7:0]                                cfg_cfd_frac,
  output logic [15:0]                               cfg_cfd_offset,
  output logic [31:0]                               cfg_chi_thr,
  output logic [14:0]                               cfg_velocity,
  output logic [19:0]                               cfg_ring_period,

  // memory write buses
  output logic                                      cal_wr_en,
  output logic [7:0]                                cal_wr_cell,
  output logic [2:0]                                cal_wr_chan,
  output logic [31:0]                               cal_wr_data,
  output logic                                      tpl_wr_en,
  output logic [7:0]                                tpl_wr_addr,
  output logic [31:0]                               tpl_wr_data,

  // datapath status and counter events
  input  logic                                      dp_idle,
  input  logic                                      ev_window,
  input  logic                                      ev_frame_error,
  input  logic                                      ev_short_window,
  input  logic [3:0]                                ev_noise_drop,
  input  logic                                      ev_pulse,
  input  logic                                      ev_result,
  input  logic [LANES-1:0]                          ev_fit_fail,
  input  logic [LANES-1:0]                          ev_chi_flag
);

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam int COUNTERS = 8;

  localparam logic [5:0] WORD_CTRL        = 6'h00;
  localparam logic [5:0] WORD_STATUS      = 6'h01;
  localparam logic [5:0] WORD_ID          = 6'h02;
  localparam logic [5:0] WORD_NOISE_THR   = 6'h04;
  localparam logic [5:0] WORD_AMP_THR     = 6'h05;
  localparam logic [5:0] WORD_CFD_FRAC    = 6'h06;
  localparam logic [5:0] WORD_CFD_OFFSET  = 6'h07;
  localparam logic [5:0] WORD_CHI_THR     = 6'h08;
  localparam logic [5:0] WORD_VELOCITY    = 6'h09;
  localparam logic [5:0] WORD_RING_PERIOD = 6'h0A;
  localparam logic [5:0] WORD_COUNTERS    = 6'h10;

  localparam logic [31:0] ID_VALUE = 32'h5354_0000 + 32'(LANES);

  // reset values
  localparam logic [7:0]  CFD_FRAC_RESET    = 8'h80;
  localparam logic [31:0] CHI_THR_RESET     = 32'hFFFF_FFFF;
  localparam logic [14:0] VELOCITY_RESET    = 15'h0100;
  localparam logic [19:0] RING_PERIOD_RESET = 20'h1_0000;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return merged;
  endfunction

  function automatic logic [3:0] count_lanes(input logic [LANES-1:0] flags);
    logic [3:0] total;
    total = '0;
    for (int k = 0; k < LANES; k++) begin
      total = total + {3'b000, flags[k]};
    end
    return total;
  endfunction

  // ==========================================================================
  // Request intake
  // ==========================================================================

  // req, axi_rst_sync_n and clk_ready meet in this one flop. axi_rst_sync_n
  // falls asynchronously with an axi_clk reset, and taking it here first
  // means such a reset can only delay or cancel an access as a whole, never
  // split it between registers.
  logic req_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_take <= 1'b0;
    end else begin
      req_take <= req & axi_rst_sync_n & clk_ready & !ack & !req_take;
    end
  end

  // A request left high from before the reset is never executed. The
  // front end must also have seen the reset (core_ready low), or a request
  // that it issues after a short reset could be executed here and then
  // answered SLVERR there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_ready <= 1'b0;
    end else if (!req & !core_ready) begin
      clk_ready <= 1'b1;
    end
  end

  // A request taken while a core reset is pending is refused whole
  // (SLVERR, data 0, no write), because the register reset that follows
  // would undo it after an OKAY answer.
  logic execute;

  assign execute = req_take & !hold_s;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [5:0]  word;
  logic        in_regs;
  logic        in_template;
  logic        in_calibration;
  logic        config_open;
  logic        full_strobe;
  logic        known_word;
  logic        writable_word;
  logic        read_error;
  logic        write_error;
  logic        access_error;
  logic        reg_write;
  logic        tpl_write;
  logic        cal_write;
  logic [31:0] read_value;
  logic [31:0] counter [COUNTERS];

  assign word           = req_addr[7:2];
  assign in_regs        = req_addr[15:8] == 8'h00;
  assign in_template    = req_addr[15:10] == 6'b0001_00;
  assign in_calibration = req_addr[15:13] == 3'b010;
  assign config_open    = !cfg_enable & dp_idle;
  assign full_strobe    = &req_wstrb;

  always_comb begin
    known_word    = 1'b1;
    writable_word = 1'b0;
    read_value    = '0;
    case (word)
      WORD_CTRL: begin
        writable_word = 1'b1;
        read_value    = {31'd0, cfg_enable};
      end
      WORD_STATUS: begin
        read_value    = {30'd0, cfg_enable, !dp_idle};
      end
      WORD_ID: begin
        read_value    = ID_VALUE;
      end
      WORD_NOISE_THR: begin
        writable_word = config_open;
        read_value    = {19'd0, cfg_noise_thr};
      end
      WORD_AMP_THR: begin
        writable_word = config_open;
        read_value    = {19'd0, cfg_amp_thr};
      end
      WORD_CFD_FRAC: begin
        writable_word = config_open;
        read_value    = {24'd0, cfg_cfd_frac};
      end
      WORD_CFD_OFFSET: begin
        writable_word = config_open;
        read_value    = {16'd0, cfg_cfd_offset};
      end
      WORD_CHI_THR: begin
        writable_word = config_open;
        read_value    = cfg_chi_thr;
      end
      WORD_VELOCITY: begin
        writable_word = config_open;
        read_value    = {17'd0, cfg_velocity};
      end
      WORD_RING_PERIOD: begin
        writable_word = config_open;
        read_value    = {12'd0, cfg_ring_period};
      end
      default: begin
        if (word[5:3] == WORD_COUNTERS[5:3]) begin
          writable_word = 1'b1;
          read_value    = counter[word[2:0]];
        end else begin
          known_word    = 1'b0;
        end
      end
    endcase
  end

  // The memories are write-only, and a memory write needs every strobe.
  always_comb begin
    if (in_regs) begin
      read_error  = !known_word;
      write_error = !known_word | !writable_word;
    end else if (in_template | in_calibration) begin
      read_error  = 1'b1;
      write_error = !config_open | !full_strobe;
    end else begin
      read_error  = 1'b1;
      write_error = 1'b1;
    end
  end

  // byte lanes within a word are selected by the strobes alone
  logic unused_addr;
  assign unused_addr = ^req_addr[1:0];

  assign access_error = req_write ? write_error : read_error;
  assign reg_write    = execute & req_write & in_regs & !write_error;
  assign tpl_write    = execute & req_write & in_template & !write_error;
  assign cal_write    = execute & req_write & in_calibration & !write_error;

  // ==========================================================================
  // Answer
  // ==========================================================================

  // The answer registers cross to axi_clk and are cleared synchronously only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack       <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= '0;
    end else if (req_take) begin
      ack       <= 1'b1;
      ack_error <= access_error | hold_s;
      ack_rdata <= (req_write | read_error | hold_s) ? 32'd0 : read_value;
    end else if (!req) begin
      ack       <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [31:0] write_value;

  assign write_value = merge_bytes(read_value, req_wdata, req_wstrb);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_noise_thr   <= '0;
      cfg_amp_thr     <= '0;
      cfg_cfd_frac    <= CFD_FRAC_RESET;
      cfg_cfd_offset  <= '0;
      cfg_chi_thr     <= CHI_THR_RESET;
      cfg_velocity    <= VELOCITY_RESET;
      cfg_ring_period <= RING_PERIOD_RESET;
    end else if (reg_write) begin
      case (word)
        WORD_CTRL:        cfg_enable      <= write_value[0];
        WORD_NOISE_THR:   cfg_noise_thr   <= write_value[12:0];
        WORD_AMP_THR:     cfg_amp_thr     <= write_value[12:0];
        WORD_CFD_FRAC:    cfg_cfd_frac    <= write_value[7:0];
        WORD_CFD_OFFSET:  cfg_cfd_offset  <= write_value[15:0];
        WORD_CHI_THR:     cfg_chi_thr     <= write_value;
        WORD_VELOCITY:    cfg_velocity    <= write_value[14:0];
        WORD_RING_PERIOD: cfg_ring_period <= write_value[19:0];
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Memory write buses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_wr_en <= 1'b0;
      tpl_wr_en <= 1'b0;
    end else begin
      cal_wr_en <= cal_write;
      tpl_wr_en <= tpl_write;
    end
  end

  // word index 8 x cell + channel
  always_ff @(posedge clk) begin
    if (cal_write) begin
      cal_wr_cell <= req_addr[12:5];
      cal_wr_chan <= req_addr[4:2];
      cal_wr_data <= req_wdata;
    end
    if (tpl_write) begin
      tpl_wr_addr <= req_addr[9:2];
      tpl_wr_data <= req_wdata;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // WINDOWS, FRAME_ERRORS, SHORT_WINDOWS, NOISE_DROPS, PULSES, RESULTS,
  // FIT_FAILS and CHI_FLAGS, in address order
  logic [3:0] counter_event [COUNTERS];
  logic [3:0] counter_step [COUNTERS];

  assign counter_event[0] = {3'b000, ev_window};
  assign counter_event[1] = {3'b000, ev_frame_error};
  assign counter_event[2] = {3'b000, ev_short_window};
  assign counter_event[3] = ev_noise_drop;
  assign counter_event[4] = {3'b000, ev_pulse};
  assign counter_event[5] = {3'b000, ev_result};
  assign counter_event[6] = count_lanes(ev_fit_fail);
  assign counter_event[7] = count_lanes(ev_chi_flag);

  // The events come from across the die, the lanes' from up to 3 mm away,
  // so each is registered here and counted in the next cycle. The wire and
  // the 32-bit increment did not fit one cycle after the clock tree. No
  // event is taken while a core reset is pending, since the datapath
  // reset reaches them in the middle of a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_step[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter_step[i] <= hold_s ? 4'd0 : counter_event[i];
      end
    end
  end

  // a write in the same cycle as an increment keeps the written value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        logic [32:0] sum;
        sum = {1'b0, counter[i]} + {29'd0, counter_step[i]};
        if (reg_write && word == WORD_COUNTERS + 6'(i)) begin
          counter[i] <= write_value;
        end else if (sum[32]) begin
          counter[i] <= '1;
        end else begin
          counter[i] <= sum[31:0];
        end
      end
    end
  end

endmodule
