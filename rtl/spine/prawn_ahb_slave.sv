module prawn_ahb_slave
  import prawn_pkg::*;
(
  input hclk,
  input slave_rst_n,
  input main_ok,

  input ahb_hsel,
  input [11:0] ahb_haddr,
  // NONSEQ and SEQ are taken alike, BUSY as IDLE
  /* verilator lint_off UNUSEDSIGNAL */
  input [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output ahb_hreadyout,
  output ahb_hresp,
  output [31:0] ahb_hrdata,

  output req_start,
  output [9:0] req_addr,
  output req_write,
  output [31:0] req_wdata,
  input resp_done,
  input [31:0] resp_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST,
    DONE
  } state_t;

  // address phase capture
  // These flops are not held by the slave reset: an address phase that
  // arrives after hresetn rises but before slave_rst_n does is kept here,
  // with hreadyout low, and started on the first cycle out of reset.
  logic [11:0] phase_addr;
  logic phase_write;
  logic [2:0] phase_size;
  logic held_valid;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_addr <= ahb_haddr;
      phase_write <= ahb_hwrite;
      phase_size <= ahb_hsize;
    end
    if (slave_rst_n) begin
      held_valid <= 1'b0;
    end else if (ahb_hready) begin
      held_valid <= ahb_hsel & ahb_htrans[1];
    end
  end

  // decode
  logic bus_valid;
  logic start;
  logic [11:0] start_addr;
  logic [2:0] start_size;
  logic listed;
  logic start_bad;

  assign bus_valid = ahb_hready & ahb_hsel & ahb_htrans[1];
  assign start = held_valid | bus_valid;
  assign start_addr = held_valid ? phase_addr : ahb_haddr;
  assign start_size = held_valid ? phase_size : ahb_hsize;

  always_comb begin
    case (start_addr)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_ERROR,
      ADDR_OUT_ROWS,
      ADDR_PASS_COUNT,
      ADDR_TOKEN_COUNT,
      ADDR_SCALE: listed = 1'b1;
      default: listed = start_addr[11:6] == ADDR_SINK[11:6] && start_addr[1:0] == 2'b00;
    endcase
  end

  assign start_bad = start_size != 3'b010 || !listed;

  // transfer state
  state_t state;
  logic ready_q;
  logic resp_q;
  logic [31:0] rdata_q;

  always_ff @(posedge hclk) begin
    if (!slave_rst_n) begin
      state <= IDLE;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
    end else begin
      case (state)
        ISSUE: begin
          if (!main_ok) begin
            state <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!main_ok) begin
            state <= ERROR_FIRST;
            resp_q <= 1'b1;
          end else if (resp_done) begin
            state <= DONE;
            ready_q <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ready_q <= 1'b1;
        end
        default: begin
          if (start && (start_bad || !main_ok)) begin
            state <= ERROR_FIRST;
            ready_q <= 1'b0;
            resp_q <= 1'b1;
          end else if (start) begin
            state <= ISSUE;
            ready_q <= 1'b0;
            resp_q <= 1'b0;
          end else begin
            state <= IDLE;
            ready_q <= 1'b1;
            resp_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT && resp_done) begin
      rdata_q <= resp_rdata;
    end
  end

  assign ahb_hreadyout = ready_q & ~held_valid;
  assign ahb_hresp = resp_q;
  assign ahb_hrdata = rdata_q;

  // write data is valid in the first data-phase cycle and held through wait states
  assign req_start = state == ISSUE && main_ok;
  assign req_addr = phase_addr[11:2];
  assign req_write = phase_write;
  assign req_wdata = ahb_hwdata;

endmodule
