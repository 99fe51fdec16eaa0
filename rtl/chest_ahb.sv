module chest_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_rst_n,
  output logic        ahb_alive,
  output logic        req_toggle,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR,
    ERROR_END
  } state_t;

  state_t     state;
  logic       issued;
  logic       settled;
  logic       core_alive;
  logic       ack_seen;
  logic       accept;
  logic       size_ok;
  logic       done;

  // far side
  chest_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  chest_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // hold a transfer until settled, since the core view reads "in reset"
  // until its chain has filled after hresetn; hand hresetn to the core side
  // as ahb_alive, a register, so that its synchronizer does not start at a pin
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_alive <= 1'b0;
      settled   <= 1'b0;
    end else begin
      ahb_alive <= 1'b1;
      settled   <= ahb_alive;
    end
  end

  // address phase
  assign accept  = hsel & hready & htrans[1];
  assign size_ok = (hsize == 3'b010);
  assign done    = issued & (ack_seen == req_toggle);

  // keep the request fields through hresetn, so that a toggle already on its
  // way reaches the core with the fields it was sent with
  always_ff @(posedge hclk) begin
    if (accept) begin
      req_write <= hwrite;
      req_addr  <= haddr[11:2];
    end
  end

  // data phase
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= IDLE;
      issued    <= 1'b0;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      case (state)
        WAIT: begin
          if (settled & ~core_alive) begin
            state     <= ERROR;
            issued    <= 1'b0;
            hresp     <= 1'b1;
          end else if (done) begin
            state     <= IDLE;
            issued    <= 1'b0;
            hreadyout <= 1'b1;
          end else if (settled) begin
            issued    <= 1'b1;
          end
        end
        ERROR: begin
          state     <= ERROR_END;
          hreadyout <= 1'b1;
        end
        default: begin
          if (accept & size_ok) begin
            state     <= WAIT;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else if (accept) begin
            state     <= ERROR;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else begin
            state     <= IDLE;
            hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

  // clear the toggle while the core reset is seen, to realign with the core side
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      req_toggle <= 1'b0;
    end else if (settled & ~core_alive) begin
      req_toggle <= 1'b0;
    end else if ((state == WAIT) & ~issued & settled) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == WAIT) & ~issued & settled) begin
      req_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if ((state == WAIT) & done & core_alive) begin
      hrdata <= ack_rdata;
    end
  end

endmodule
