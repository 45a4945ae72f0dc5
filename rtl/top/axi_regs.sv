// AXI4-Lite slave on axi_clk with the top register map.
// It serves one transaction at a time: a write is taken once both its address
// and data are valid, and it goes ahead of a read that is pending with it.
// Top registers answer locally, while core-domain and slice registers go
// through the configuration bridge and wait for its response.
module axi_regs (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [12:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [12:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,
  input  logic [3:0]  slice_alert,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [2:0]  bridge_target,
  output logic [8:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] IdValue    = 32'h4258_4944;
  localparam logic [31:0] InfoValue  = 32'h0000_0042;
  localparam logic [1:0]  RespOkay   = 2'b00;
  localparam logic [1:0]  RespSlvErr = 2'b10;
  localparam logic [2:0]  TargetCore = 3'd4;

  typedef enum logic [2:0] {
    Idle,
    WriteAccept,
    ReadAccept,
    Execute,
    WaitBridge,
    Respond
  } state_t;

  state_t state;

  // Slice alerts, cleared asynchronously by a core reset
  logic [3:0] alert_status;

  for (genvar s = 0; s < 4; s++) begin : g_alert_sync
    sync_cell u_sync (
      .clk      (axi_clk),
      .rst_n    (axi_rst_n),
      .data_in  (slice_alert[s]),
      .data_out (alert_status[s])
    );
  end

  // Transaction registers
  logic        access_write;
  logic [12:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;

  always_ff @(posedge axi_clk) begin
    if (state == WriteAccept) begin
      access_write  <= 1'b1;
      access_addr   <= s_axi_awaddr;
      access_wdata  <= s_axi_wdata;
      access_strobe <= s_axi_wstrb;
    end else if (state == ReadAccept) begin
      access_write  <= 1'b0;
      access_addr   <= s_axi_araddr;
      access_wdata  <= '0;
      access_strobe <= 4'hF;
    end
  end

  // Address decode
  logic       aligned;
  logic       in_top;
  logic       in_slice_register;
  logic       in_slice_table;
  logic [3:0] top_word;
  logic       top_local;
  logic       top_core;
  logic       remote;
  logic       address_error;
  logic       strobe_error;
  logic [2:0] remote_target;
  logic [8:0] remote_addr;

  assign aligned           = access_addr[1:0] == 2'b00;
  assign in_top            = access_addr[12:6] == 7'd0;
  assign in_slice_register = access_addr[12:9] == 4'b0010;
  assign in_slice_table    = access_addr[12];
  assign top_word          = access_addr[5:2];
  assign top_local         = in_top & (top_word <= 4'd4);
  assign top_core          = in_top & (top_word >= 4'd8) & (top_word <= 4'd11);
  assign remote            = top_core | in_slice_register | in_slice_table;
  assign address_error     = !aligned || !(top_local || remote);
  assign strobe_error      = access_write && access_strobe != 4'hF;

  always_comb begin
    if (top_core) begin
      remote_target = TargetCore;
      remote_addr   = {7'd0, top_word[1:0]};
    end else if (in_slice_table) begin
      remote_target = {1'b0, access_addr[11:10]};
      remote_addr   = {1'b1, access_addr[9:2]};
    end else begin
      remote_target = {1'b0, access_addr[8:7]};
      remote_addr   = {4'd0, access_addr[6:2]};
    end
  end

  // Local registers
  logic [3:0]  irq_enable;
  logic [31:0] scratch;
  logic [31:0] local_rdata;
  logic        local_write;

  always_comb begin
    case (top_word)
      4'd0:    local_rdata = IdValue;
      4'd1:    local_rdata = InfoValue;
      4'd2:    local_rdata = {28'd0, alert_status};
      4'd3:    local_rdata = {28'd0, irq_enable};
      default: local_rdata = scratch;
    endcase
  end

  assign local_write = (state == Execute) && access_write && !address_error && !strobe_error && top_local;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq_enable <= 4'd0;
      scratch    <= '0;
      irq        <= 1'b0;
    end else begin
      if (local_write && top_word == 4'd3) begin
        irq_enable <= access_wdata[3:0];
      end
      if (local_write && top_word == 4'd4) begin
        scratch <= access_wdata;
      end
      irq <= |(alert_status & irq_enable);
    end
  end

  // Bridge request
  always_ff @(posedge axi_clk) begin
    if (state == Execute) begin
      bridge_write  <= access_write;
      bridge_target <= remote_target;
      bridge_addr   <= remote_addr;
      bridge_wdata  <= access_wdata;
    end
  end

  // Transaction sequence
  logic       response_write;
  logic       response_error;
  logic [31:0] response_rdata;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state          <= Idle;
      s_axi_awready  <= 1'b0;
      s_axi_wready   <= 1'b0;
      s_axi_arready  <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= RespOkay;
      s_axi_rvalid   <= 1'b0;
      s_axi_rresp    <= RespOkay;
      s_axi_rdata    <= '0;
      bridge_start   <= 1'b0;
      response_write <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      bridge_start <= 1'b0;
      case (state)
        Idle: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            state         <= WriteAccept;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state         <= ReadAccept;
          end
        end

        WriteAccept: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          state         <= Execute;
        end

        ReadAccept: begin
          s_axi_arready <= 1'b0;
          state         <= Execute;
        end

        Execute: begin
          response_write <= access_write;
          if (address_error || strobe_error) begin
            response_error <= 1'b1;
            response_rdata <= '0;
            state          <= Respond;
          end else if (remote) begin
            bridge_start <= 1'b1;
            state        <= WaitBridge;
          end else begin
            response_error <= 1'b0;
            response_rdata <= local_rdata;
            state          <= Respond;
          end
        end

        WaitBridge: begin
          if (bridge_done) begin
            response_error <= bridge_error;
            response_rdata <= bridge_rdata;
            state          <= Respond;
          end
        end

        default: begin
          if (!s_axi_bvalid && !s_axi_rvalid) begin
            if (response_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= response_error ? RespSlvErr : RespOkay;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= response_error ? RespSlvErr : RespOkay;
              s_axi_rdata  <= response_rdata;
            end
          end else if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state        <= Idle;
          end
        end
      endcase
    end
  end

endmodule
