// APB register file with the configuration and status crossings to the core clock.
module prs_apb_regs (
  input  logic        pclk,
  input  logic        preset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        reset,
  input  logic        preset_core,        // presetn synchronized to clk
  output logic        cfg_loaded,
  output logic        cfg_enable,
  output logic [39:12] cfg_base,
  output logic [14:0] cfg_attr,
  input  logic [1:0]  st_own_blend,
  input  logic [1:0]  st_own_engine,
  input  logic        st_pending,
  input  logic        ev_err_valid,
  input  logic [3:0]  ev_err_bits,
  input  logic [15:0] ev_err_tile,
  input  logic [1:0]  ev_err_op,
  input  logic        ev_done
);

  localparam logic [31:0] BLOCK_ID = 32'h5052_5301;

  // REGISTERS (pclk)
  logic        ctrl_enable;
  logic [31:12] base_low;
  logic [7:0]  base_high;
  logic [14:0] axi_attr;
  logic [5:0]  status;
  logic [3:0]  error;
  logic [15:0] error_tile;
  logic [1:0]  error_op;
  logic [15:0] done_count;

  // Status transfer from the core side
  logic        status_req;
  logic        status_req_sync;
  logic        status_ack;
  logic        status_capture;
  logic [5:0]  status_hold_levels;
  logic        status_hold_error;
  logic [3:0]  status_hold_bits;
  logic [15:0] status_hold_tile;
  logic [1:0]  status_hold_op;
  logic [15:0] status_hold_done;

  prs_sync #(
    .WIDTH (1)
  ) u_sync_status_req (
    .clk (pclk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign status_capture = status_req_sync && !status_ack;

  // APB ACCESS
  // Read data is registered in every selected cycle, so the access phase,
  // stretched or not, returns the value of the cycle before it.
  logic        write_access;
  logic        mapped;
  logic [31:0] read_data;

  logic        pready_q;

  // The register still holds 1 in the first cycle of a reset, so the reset masks it.
  assign apb_pready = pready_q & !preset;
  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;

  always_comb begin
    mapped = 1'b1;
    read_data = '0;
    case (apb_paddr)
      12'h000: read_data = BLOCK_ID;
      12'h004: read_data = {31'd0, ctrl_enable};
      12'h008: read_data = {base_low, 12'd0};
      12'h00C: read_data = {24'd0, base_high};
      12'h010: read_data = {17'd0, axi_attr};
      12'h020: read_data = {26'd0, status};
      12'h024: read_data = {28'd0, error};
      12'h028: read_data = {14'd0, error_op, error_tile};
      12'h02C: read_data = {16'd0, done_count};
      default: mapped = 1'b0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      pready_q <= 1'b1;
      if (apb_psel) begin
        apb_pslverr <= !mapped;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      apb_prdata <= read_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (preset) begin
      ctrl_enable <= 1'b0;
      base_low <= '0;
      base_high <= '0;
      axi_attr <= 15'h0303;
      status <= '0;
      error <= '0;
      error_tile <= '0;
      error_op <= '0;
      done_count <= '0;
      status_ack <= 1'b0;
    end else begin
      if (write_access) begin
        case (apb_paddr)
          12'h004: ctrl_enable <= apb_pwdata[0];
          12'h008: base_low <= apb_pwdata[31:12];
          12'h00C: base_high <= apb_pwdata[7:0];
          12'h010: axi_attr <= {apb_pwdata[14:8], 1'b0, apb_pwdata[6:0]};
          default: ;
        endcase
      end

      // A captured error wins over a clear in the same cycle
      error <= (error & ~((write_access && apb_paddr == 12'h024) ? apb_pwdata[3:0] : 4'd0)) | (status_capture ? status_hold_bits : 4'd0);

      if (status_capture) begin
        status_ack <= 1'b1;
        status <= status_hold_levels;
        done_count <= done_count + status_hold_done;
        if (status_hold_error) begin
          error_tile <= status_hold_tile;
          error_op <= status_hold_op;
        end
      end else if (!status_req_sync) begin
        status_ack <= 1'b0;
      end
    end
  end

  // CONFIGURATION SEND (pclk)
  // The held copy has no reset, so a reset in mid-transfer cannot change it
  // while the core side still sees the request.
  logic        cfg_req;
  logic        cfg_ack;
  logic        cfg_ack_sync;
  logic        cfg_hold_enable;
  logic [39:12] cfg_hold_base;
  logic [14:0] cfg_hold_attr;

  prs_sync #(
    .WIDTH (1)
  ) u_sync_cfg_ack (
    .clk (pclk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  always_ff @(posedge pclk) begin
    if (preset) begin
      cfg_req <= 1'b0;
    end else if (!cfg_req && !cfg_ack_sync) begin
      cfg_req <= 1'b1;
    end else if (cfg_req && cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!preset && !cfg_req && !cfg_ack_sync) begin
      cfg_hold_enable <= ctrl_enable;
      cfg_hold_base <= {base_high, base_low};
      cfg_hold_attr <= axi_attr;
    end
  end

  // CONFIGURATION RECEIVE (clk)
  logic cfg_req_sync;

  prs_sync #(
    .WIDTH (1)
  ) u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_loaded <= 1'b0;
      cfg_enable <= 1'b0;
    end else if (cfg_req_sync && !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_loaded <= 1'b1;
      cfg_enable <= cfg_hold_enable;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && cfg_req_sync && !cfg_ack) begin
      cfg_base <= cfg_hold_base;
      cfg_attr <= cfg_hold_attr;
    end
  end

  // STATUS SEND (clk)
  // Only the two resets together clear this side, so a core reset alone keeps
  // the events that no transfer has carried yet and lets a transfer in flight
  // finish. After the clear the first request waits 32 cycles, since a
  // request cut short may still be caught by the pclk synchronizer, and its
  // held copy must stay stable until that capture is over.
  logic        status_reset;
  logic        status_ack_sync;
  logic [4:0]  settle;
  logic        settled;
  logic        status_send;
  logic        error_pending;
  logic [3:0]  error_bits;
  logic [15:0] error_tile_latest;
  logic [1:0]  error_op_latest;
  logic [15:0] done_pending;

  prs_sync #(
    .WIDTH (1)
  ) u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  assign status_reset = reset & preset_core;
  assign settled = (settle == 5'd31);
  assign status_send = settled && !status_req && !status_ack_sync;

  always_ff @(posedge clk) begin
    if (status_reset) begin
      settle <= '0;
      status_req <= 1'b0;
      error_pending <= 1'b0;
      error_bits <= '0;
      done_pending <= '0;
    end else begin
      if (!settled) begin
        settle <= settle + 5'd1;
      end
      if (status_send) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end

      // Events of the send cycle start the next accumulation
      if (status_send) begin
        error_pending <= ev_err_valid;
        error_bits <= ev_err_valid ? ev_err_bits : 4'd0;
        done_pending <= {15'd0, ev_done};
      end else begin
        error_pending <= error_pending || ev_err_valid;
        error_bits <= error_bits | (ev_err_valid ? ev_err_bits : 4'd0);
        done_pending <= done_pending + {15'd0, ev_done};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ev_err_valid) begin
      error_tile_latest <= ev_err_tile;
      error_op_latest <= ev_err_op;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_reset && status_send) begin
      status_hold_levels <= {cfg_loaded, st_pending, st_own_engine, st_own_blend};
      status_hold_error <= error_pending;
      status_hold_bits <= error_bits;
      status_hold_tile <= error_tile_latest;
      status_hold_op <= error_op_latest;
      status_hold_done <= done_pending;
    end
  end

endmodule
