// Lane gearbox and frame alignment

module capture_deserializer #(
  parameter int LANES       = 6,
  parameter int TRAIN_WORDS = 16
) (
  input  logic                  clk,
  input  logic                  rst,

  // four bits per lane and clock, bit 3 earliest
  input  logic [LANES-1:0][3:0] lane_bits,

  // six-bit words, bit 5 earliest, one clock after the gearbox
  output logic                  word_valid,
  output logic [LANES-1:0][5:0] word,
  output logic                  aligned
);

  localparam logic [5:0] FRAME_PATTERN = 6'b111000;
  localparam int FRAME_LANE = 4;

  logic                  frame_ok;
  logic [2:0]            pending;
  logic [3:0]            available;
  logic                  slip;
  logic [1:0]            holdoff;
  logic [$clog2(TRAIN_WORDS+1)-1:0] good_words;

  // drop one bit on a slip
  assign available = 4'(pending) + 4'd4 - 4'(slip);

  // append the new bits and take the oldest six once enough have arrived
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [4:0] history;
    logic [8:0] history_next;

    assign history_next = {history, lane_bits[l]};

    always_ff @(posedge clk) begin
      history <= history_next[4:0];
      case (available)
        4'd6:    word[l] <= history_next[5:0];
        4'd7:    word[l] <= history_next[6:1];
        4'd8:    word[l] <= history_next[7:2];
        default: word[l] <= history_next[8:3];
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending    <= '0;
      word_valid <= 1'b0;
    end else if (available >= 4'd6) begin
      pending    <= 3'(available - 4'd6);
      word_valid <= 1'b1;
    end else begin
      pending    <= 3'(available);
      word_valid <= 1'b0;
    end

  assign frame_ok = (word[FRAME_LANE] == FRAME_PATTERN);

  // Train by slipping one bit at a time. A bad word drops alignment and the
  // next bad one starts slipping. The two words after a slip were cut
  // before it took effect, so they are not judged.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slip        <= 1'b0;
      holdoff     <= '0;
      good_words  <= '0;
      aligned     <= 1'b0;
    end else begin
      slip        <= 1'b0;
      if (word_valid) begin
        if (holdoff != 0) begin
          holdoff <= holdoff - 1'b1;
        end else if (aligned) begin
          if (!frame_ok) begin
            aligned    <= 1'b0;
            good_words <= '0;
          end
        end else if (!frame_ok) begin
          slip       <= 1'b1;
          holdoff    <= 2'd2;
          good_words <= '0;
        end else if (good_words == $bits(good_words)'(TRAIN_WORDS - 1)) begin
          aligned <= 1'b1;
        end else begin
          good_words <= good_words + 1'b1;
        end
      end
    end

endmodule
