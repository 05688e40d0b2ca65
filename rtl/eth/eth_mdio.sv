// MDIO master

module eth_mdio #(
  parameter int MDC_HALF = 25
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic [15:0] rdata,
  output logic        busy,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int DIV_W = $clog2(MDC_HALF);
  localparam int DRIVEN_READ = 46;

  logic [DIV_W-1:0] divider;
  logic [63:0]      shift;
  logic [6:0]       bit_index;
  logic             reading;
  logic             mdio_sync;

  sync_bit u_mdio_sync (.clk, .rst, .in(mdio_in), .out(mdio_sync));

  // One bit per MDC period. MDIO changes as MDC falls and read data is taken as MDC rises.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      divider   <= '0;
      shift     <= '0;
      bit_index <= '0;
      reading   <= 1'b0;
      busy      <= 1'b0;
      rdata     <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= ~write;
        shift     <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register,
                      write ? 2'b10 : 2'b11, write ? wdata : 16'hFFFF};
        bit_index <= '0;
        divider   <= '0;
      end
    end else begin
      divider <= divider + 1'b1;
      if (divider == DIV_W'(MDC_HALF - 1)) begin
        divider <= '0;
        mdc     <= ~mdc;
        if (mdc) begin
          // falling edge, present the next bit or finish
          if (bit_index == 7'd64) begin
            busy    <= 1'b0;
            mdio_oe <= 1'b0;
            if (reading) rdata <= shift[15:0];
          end else begin
            mdio_out  <= shift[63];
            mdio_oe   <= ~reading | (bit_index < 7'(DRIVEN_READ));
            shift     <= {shift[62:0], 1'b0};
            bit_index <= bit_index + 1'b1;
          end
        end else if (reading && bit_index > 7'(DRIVEN_READ + 2)) begin
          // rising edge of a read data bit
          shift[0] <= mdio_sync;
        end
      end
    end

endmodule
