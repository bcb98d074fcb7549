// AHB-Lite slave on hclk that passes every access to the clk-domain register
// file over a four-phase request and acknowledge handshake, so every transfer
// has wait states. The address, write flag and write data are held in
// registers without reset while the request is high. After its own reset the
// slave runs a flush handshake before any new request, so a late acknowledge
// from an abandoned access never completes a new one. Non-word transfers, and
// every transfer while the clk side is in reset or initialization, end with
// the two-cycle ERROR response.
module oqu_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,
  output logic        flush_request,
  input  logic        flush_acknowledge,
  input  logic        clk_ready
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_ERROR
  } phase_t;

  typedef enum logic [1:0] {
    FLUSH_START,
    FLUSH_RAISED,
    FLUSH_RELEASED,
    FLUSH_DONE
  } flush_t;

  logic   reset_n;
  logic   acknowledge_sync;
  logic   flush_acknowledge_sync;
  logic   clk_ready_sync;
  logic   transfer;
  phase_t phase;
  flush_t flush_state;

  oqu_ahb_reset u_reset (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .reset_n_out(reset_n)
  );

  // Synchronizers from clk
  oqu_sync2 #(
    .WIDTH(3)
  ) u_sync (
    .clk(hclk),
    .d  ({acknowledge, flush_acknowledge, clk_ready}),
    .q  ({acknowledge_sync, flush_acknowledge_sync, clk_ready_sync})
  );

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // Address phase capture
  always_ff @(posedge hclk) begin
    if (transfer & ahb_hreadyout) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
    end
  end

  // Write data is taken in every data phase cycle until the request rises.
  always_ff @(posedge hclk) begin
    if (phase == PHASE_WAIT && write && !request) begin
      write_data <= ahb_hwdata;
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (phase == PHASE_WAIT && request && acknowledge_sync) begin
      ahb_hrdata <= read_data;
    end
  end

  // Transfer and handshake
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      request <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          ahb_hresp <= 1'b0;
          if (transfer) begin
            ahb_hreadyout <= 1'b0;
            if (ahb_hsize != 3'b010 || !clk_ready_sync) begin
              ahb_hresp <= 1'b1;
              phase <= PHASE_ERROR;
            end else begin
              phase <= PHASE_WAIT;
            end
          end
        end

        PHASE_WAIT: begin
          if (!request) begin
            if (!clk_ready_sync) begin
              ahb_hresp <= 1'b1;
              phase <= PHASE_ERROR;
            end else if (flush_state == FLUSH_DONE && !acknowledge_sync) begin
              request <= 1'b1;
            end
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            if (error) begin
              ahb_hresp <= 1'b1;
              phase <= PHASE_ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              phase <= PHASE_IDLE;
            end
          end else if (!clk_ready_sync) begin
            request <= 1'b0;
            ahb_hresp <= 1'b1;
            phase <= PHASE_ERROR;
          end
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Flush after reset
  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      flush_state <= FLUSH_START;
      flush_request <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_START: begin
          if (!flush_acknowledge_sync) begin
            flush_request <= 1'b1;
            flush_state <= FLUSH_RAISED;
          end
        end

        FLUSH_RAISED: begin
          if (flush_acknowledge_sync) begin
            flush_request <= 1'b0;
            flush_state <= FLUSH_RELEASED;
          end
        end

        FLUSH_RELEASED: begin
          if (!flush_acknowledge_sync) begin
            flush_state <= FLUSH_DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
