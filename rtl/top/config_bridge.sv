// Configuration bridge: carries one register access at a time from the AXI
// domain to a slice's configuration bus or to the core-domain registers.
// The two clocks have a fixed phase, so the request and response cross as
// ordinary single-cycle paths marked by a toggle on each side. Accesses are
// refused while the core is in reset or the slice has not yet shown ready.
module config_bridge (
  // AXI domain
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         root_rst_n,
  input  logic         start,
  input  logic         start_write,
  input  logic [2:0]   start_target,
  input  logic [8:0]   start_addr,
  input  logic [31:0]  start_wdata,
  output logic         done,
  output logic         done_error,
  output logic [31:0]  done_rdata,
  // Core domain
  input  logic         clk,
  input  logic         core_rst_n,
  output logic [3:0]   cfg_req_valid,
  input  logic [3:0]   cfg_req_ready,
  output logic         cfg_req_write,
  output logic [8:0]   cfg_req_addr,
  output logic [31:0]  cfg_req_wdata,
  input  logic [3:0]   cfg_rsp_valid,
  input  logic [3:0]   cfg_rsp_error,
  input  logic [127:0] cfg_rsp_rdata,
  output logic         reg_req_valid,
  output logic         reg_req_write,
  output logic [1:0]   reg_req_addr,
  output logic [15:0]  reg_req_wdata,
  input  logic         reg_rsp_valid,
  input  logic [31:0]  reg_rsp_rdata
);

  localparam logic [2:0] TargetCore = 3'd4;

  // Core-domain state seen from the AXI side. A core reset clears these
  // flags asynchronously, so they pass through synchronizers.
  logic       core_active;
  logic [3:0] slice_shown_ready;
  logic       busy;
  logic       core_active_axi;
  logic [3:0] slice_ready_axi;
  logic       core_busy_axi;

  sync_cell u_core_active_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .data_in  (core_active),
    .data_out (core_active_axi)
  );

  sync_cell u_core_busy_sync (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .data_in  (busy),
    .data_out (core_busy_axi)
  );

  for (genvar s = 0; s < 4; s++) begin : g_slice_ready_sync
    sync_cell u_sync (
      .clk      (axi_clk),
      .rst_n    (axi_rst_n),
      .data_in  (slice_shown_ready[s]),
      .data_out (slice_ready_axi[s])
    );
  end

  // AXI-side request
  logic        request_toggle;
  logic        request_write;
  logic [2:0]  request_target;
  logic [8:0]  request_addr;
  logic [31:0] request_wdata;
  logic        queued;
  logic        pending;
  logic        start_allowed;
  logic        issue;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        response_toggle_axi;
  logic        response_error_axi;
  logic [31:0] response_rdata_axi;

  assign start_allowed = core_active_axi
                       & ((start_target == TargetCore) | slice_ready_axi[start_target[1:0]]);

  // A request is issued only while the core side is idle. After an AXI reset
  // the core may still finish an access whose response nobody waits for, and
  // a new toggle issued during it could be paired with that stale response.
  assign issue = queued & core_active_axi & ~core_busy_axi;

  // The toggle is cleared only with both resets, so a reset of either domain
  // alone never looks like a new request or a response
  always_ff @(posedge axi_clk or negedge root_rst_n) begin
    if (!root_rst_n) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (start) begin
      request_write  <= start_write;
      request_target <= start_target;
      request_addr   <= start_addr;
      request_wdata  <= start_wdata;
    end
    response_toggle_axi <= response_toggle;
    response_error_axi  <= response_error;
    response_rdata_axi  <= response_rdata;
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      queued     <= 1'b0;
      pending    <= 1'b0;
      done       <= 1'b0;
      done_error <= 1'b0;
      done_rdata <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        queued <= start_allowed;
        if (!start_allowed) begin
          done       <= 1'b1;
          done_error <= 1'b1;
          done_rdata <= '0;
        end
      end else if ((queued || pending) && !core_active_axi) begin
        queued     <= 1'b0;
        pending    <= 1'b0;
        done       <= 1'b1;
        done_error <= 1'b1;
        done_rdata <= '0;
      end else if (issue) begin
        queued  <= 1'b0;
        pending <= 1'b1;
      end else if (pending && response_toggle_axi == request_toggle) begin
        pending    <= 1'b0;
        done       <= 1'b1;
        done_error <= response_error_axi;
        done_rdata <= response_rdata_axi;
      end
    end
  end

  // Core-side capture of the request
  logic        request_toggle_core;
  logic        request_write_core;
  logic [2:0]  request_target_core;
  logic [8:0]  request_addr_core;
  logic [31:0] request_wdata_core;

  always_ff @(posedge clk) begin
    request_toggle_core <= request_toggle;
    request_write_core  <= request_write;
    request_target_core <= request_target;
    request_addr_core   <= request_addr;
    request_wdata_core  <= request_wdata;
  end

  // Core start-up: the cycle after release realigns both toggles
  logic core_started;
  logic align;

  assign align = core_started & ~core_active;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_started      <= 1'b0;
      core_active       <= 1'b0;
      slice_shown_ready <= 4'b0000;
    end else begin
      core_started      <= 1'b1;
      core_active       <= core_started;
      slice_shown_ready <= slice_shown_ready | cfg_req_ready;
    end
  end

  // Core-side access
  logic        request_seen;
  logic        new_request;
  logic [3:0]  request_slice;
  logic        request_core;
  logic [3:0]  target_slice;
  logic        target_core;
  logic [1:0]  target_index;
  logic        capture_valid;
  logic        capture_error;
  logic [31:0] capture_rdata;

  assign new_request   = core_active & ~busy & (request_toggle_core != request_seen);
  assign request_core  = request_target_core == TargetCore;
  assign request_slice = request_core ? 4'b0000 : (4'b0001 << request_target_core[1:0]);

  // The target is held for the whole access, because an AXI reset can let a
  // new request overwrite the AXI-side fields while this one is in flight
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      target_slice <= 4'b0000;
      target_core  <= 1'b0;
      target_index <= 2'd0;
    end else if (new_request) begin
      target_slice <= request_slice;
      target_core  <= request_core;
      target_index <= request_target_core[1:0];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen  <= 1'b0;
      busy          <= 1'b0;
      cfg_req_valid <= 4'b0000;
      reg_req_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      reg_req_valid <= 1'b0;
      capture_valid <= (|(cfg_rsp_valid & target_slice)) | (target_core & reg_rsp_valid);
      if (align) begin
        request_seen <= request_toggle_core;
      end else if (new_request) begin
        request_seen  <= request_toggle_core;
        busy          <= 1'b1;
        cfg_req_valid <= request_slice;
        reg_req_valid <= request_core;
      end else begin
        cfg_req_valid <= cfg_req_valid & ~cfg_req_ready;
        if (busy && capture_valid) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_request) begin
      cfg_req_write <= request_write_core;
      cfg_req_addr  <= request_addr_core;
      cfg_req_wdata <= request_wdata_core;
      reg_req_write <= request_write_core;
      reg_req_addr  <= request_addr_core[1:0];
      reg_req_wdata <= request_wdata_core[15:0];
    end
  end

  always_ff @(posedge clk) begin
    capture_error <= |(cfg_rsp_error & cfg_rsp_valid & target_slice);
    capture_rdata <= target_core ? reg_rsp_rdata : cfg_rsp_rdata[32*target_index +: 32];
  end

  // Core-side response
  // The toggle moves one cycle after the data were loaded, from a flag that
  // a core reset clears. A core reset that hits the loading edge can leave
  // the data mixed, but then it clears the flag long before the next edge,
  // so the toggle only ever announces whole data.
  logic response_loaded;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_loaded <= 1'b0;
    end else begin
      response_loaded <= busy && capture_valid;
    end
  end

  always_ff @(posedge clk or negedge root_rst_n) begin
    if (!root_rst_n) begin
      response_toggle <= 1'b0;
    end else if (align) begin
      response_toggle <= request_toggle_core;
    end else if (response_loaded) begin
      response_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && capture_valid) begin
      response_error <= capture_error;
      response_rdata <= capture_rdata;
    end
  end

endmodule
