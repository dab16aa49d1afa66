// AHB-Lite slave on hclk

module eqm_ahb_slave
  import eqm_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request_toggle,
  output logic        request_hold,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic        hold_echo,
  input  logic        result_error,
  input  logic [31:0] result_rdata,
  input  logic        core_up,
  input  logic        core_ready
);

  localparam logic [31:0] IDENTITY = 32'h45514D01;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL_WAIT,
    CORE_ISSUE,
    CORE_WAIT,
    ERROR_FIRST
  } state_t;

  state_t        state;
  logic          reset_n;
  logic          acknowledge_seen;
  logic          echo_seen;
  logic          core_up_seen;
  logic          core_ready_seen;

  // address phase
  logic          start;
  logic [15:0]   address;
  logic          aligned;
  logic          is_identity;
  logic          is_status;
  logic          is_config;
  logic          is_local;
  logic          is_core;
  logic          size_ok;

  // data phase
  logic          phase_write;
  logic [15:2]   phase_address;
  logic [31:0]   phase_wdata;
  logic [1:0]    data_edges;
  logic [31:0]   local_rdata;
  logic          handshake_idle;
  logic          answered;
  logic          issue;
  logic          unused_address;

  // synchronize the reset and every signal from the core side
  eqm_sync u_reset_sync (
    .clk(hclk),
    .data_in(hresetn),
    .data_out(reset_n)
  );

  eqm_sync u_acknowledge_sync (
    .clk(hclk),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_seen)
  );

  eqm_sync u_echo_sync (
    .clk(hclk),
    .data_in(hold_echo),
    .data_out(echo_seen)
  );

  eqm_sync u_core_up_sync (
    .clk(hclk),
    .data_in(core_up),
    .data_out(core_up_seen)
  );

  eqm_sync u_core_ready_sync (
    .clk(hclk),
    .data_in(core_ready),
    .data_out(core_ready_seen)
  );

  // decode the address phase
  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address = ahb_haddr[15:0];
  assign aligned = address[1:0] == 2'b00;
  assign size_ok = ahb_hsize == 3'b010;
  assign is_identity = address == 16'h0000;
  assign is_status = address == 16'h0008;
  assign is_config = address == 16'h0010;
  assign is_local = is_identity | is_status | is_config;
  assign unused_address = ^{ahb_haddr[31:16], ahb_htrans[0]};

  always_comb begin
    is_core = 1'b0;
    if (address == 16'h0004 || address == 16'h000C) begin
      is_core = 1'b1;
    end
    if (address[15:6] == 10'h001 || address[15:5] == 11'h004) begin
      is_core = 1'b1;
    end
    if (address == 16'h00A0 || address == 16'h00A4) begin
      is_core = 1'b1;
    end
    if (address[15:8] == 8'h01 && address[4:2] <= 3'd4) begin
      is_core = 1'b1;
    end
    if (address[15:10] >= 6'd4 && address[15:10] <= 6'd11) begin
      is_core = 1'b1;
    end
    is_core = is_core & aligned;
  end

  always_comb begin
    local_rdata = '0;
    if (phase_address == 14'h0000) begin
      local_rdata = IDENTITY;
    end
    if (phase_address == 14'h0002) begin
      local_rdata[0] = core_ready_seen;
    end
    if (phase_address == 14'h0004) begin
      local_rdata[4:0] = 5'(MODULES);
    end
    if (phase_write) begin
      local_rdata = '0;
    end
  end

  // A new request waits until the last one is answered and the core side
  // has left the hold that follows an hclk reset.
  assign handshake_idle = ~request_hold & ~echo_seen & (request_toggle == acknowledge_seen);
  assign answered = acknowledge_seen == request_toggle;
  // A core request leaves no earlier than the fourth data edge, and only
  // while the synchronized reset is high. An hresetn that falls in the first
  // data cycle reaches reset_n by then, so write data that a master in reset
  // drives never passes to the core side.
  assign issue = (state == CORE_ISSUE) & (data_edges == 2'd3) & reset_n & core_up_seen & handshake_idle;

  // transfer sequence and response
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        CORE_ISSUE: begin
          if (data_edges != 2'd3) begin
            data_edges <= data_edges + 2'd1;
          end
          if (data_edges == 2'd0) begin
            phase_wdata <= ahb_hwdata;
          end
          if (!core_up_seen) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (issue) begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (answered) begin
            if (result_error) begin
              state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= result_rdata;
            end
          end
        end
        LOCAL_WAIT: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hrdata <= local_rdata;
        end
        ERROR_FIRST: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (start) begin
            ahb_hreadyout <= 1'b0;
            phase_write <= ahb_hwrite;
            phase_address <= address[15:2];
            data_edges <= 2'd0;
            if (!size_ok || !(is_local || is_core) || (is_core && !core_up_seen)) begin
              state <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else if (is_local) begin
              state <= LOCAL_WAIT;
            end else begin
              state <= CORE_ISSUE;
            end
          end
        end
      endcase
    end
  end

  // Hold the core side from hclk reset until it echoes, then clear the toggle
  // while it answers every request itself. A request made before the reset
  // is never withdrawn, so the core side completes it or answers it.
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      request_hold <= 1'b1;
    end else if (echo_seen && answered && !request_toggle) begin
      request_hold <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (request_hold && echo_seen) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else if (issue) begin
      request_toggle <= ~request_toggle;
      request_write <= phase_write;
      request_address <= phase_address;
      request_wdata <= phase_wdata;
    end
  end

endmodule
