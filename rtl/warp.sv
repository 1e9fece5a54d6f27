module warp #(
  parameter int GROUP = 0
) (
  input  logic [3:0]        clk_group,
  input  logic              rst_n,
  input  logic              start,
  input  logic [11:0]       theta,
  input  logic [11:0]       psi,
  input  logic [11:0]       displacement,
  output logic              idle,
  output logic              range_ready,
  output logic signed [9:0] range_shift,
  output logic [6:0]        bands_ready,
  output logic [255:0]      azimuth_shift
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ROTATE = 2'd1;
  localparam logic [1:0] SCALE = 2'd2;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_SINE = 2'd1;
  localparam logic [1:0] OP_COSINE = 2'd2;
  localparam logic [1:0] OP_BAND = 2'd3;

  // 65536 / K12, the gain of twelve iterations
  localparam logic [16:0] GAIN = 17'd39797;

  localparam logic signed [39:0] ROUND_SINE = 40'sd2129920;
  localparam logic signed [39:0] ROUND_COSINE = 40'sd33587200;
  localparam logic signed [39:0] ROUND_BAND = 40'sd16384;

  logic                clk;
  logic [1:0]          state;
  logic [3:0]          iteration;
  logic [6:0]          feed;
  logic [11:0]         phi;
  logic [11:0]         turned;
  logic signed [20:0]  length;
  logic signed [20:0]  x;
  logic signed [20:0]  y;
  logic signed [15:0]  z;
  logic signed [20:0]  x_shifted;
  logic signed [20:0]  y_shifted;
  logic [15:0]         arctangent;
  logic [5:0]          feed_band;
  logic [16:0]         reciprocal;
  logic [1:0]          operation0;
  logic [5:0]          band0;
  logic signed [20:0]  multiplicand;
  logic [16:0]         multiplier;
  logic [1:0]          operation1;
  logic [5:0]          band1;
  logic signed [27:0]  product_low;
  logic signed [27:0]  product_middle;
  logic signed [26:0]  product_high;
  logic [1:0]          operation2;
  logic [5:0]          band2;
  logic signed [39:0]  sum;
  logic signed [39:0]  round;
  logic signed [24:0]  band_value;
  logic [3:0]          band_limited;
  logic signed [13:0]  sine_scaled;

  assign clk = clk_group[GROUP];
  assign idle = (state == IDLE) && (operation0 == OP_NONE) && (operation1 == OP_NONE) && (operation2 == OP_NONE);

  // angle and pre-rotation by quadrant
  assign phi = theta - psi;
  assign turned = phi + 12'd512;
  assign length = {3'b000, displacement, 6'b000000};

  always_comb begin
    case (iteration)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      default: arctangent = 16'd5;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // cordic, one iteration a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      iteration <= '0;
      feed <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ROTATE;
            iteration <= '0;
            z <= 16'(signed'({~turned[9], turned[8:0]})) <<< 4;
            case (turned[11:10])
              2'd0: begin
                x <= length;
                y <= '0;
              end
              2'd1: begin
                x <= '0;
                y <= length;
              end
              2'd2: begin
                x <= -length;
                y <= '0;
              end
              default: begin
                x <= '0;
                y <= -length;
              end
            endcase
          end
        end
        ROTATE: begin
          iteration <= iteration + 4'd1;
          if (z >= 0) begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - signed'(arctangent);
          end else begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + signed'(arctangent);
          end
          if (iteration == 4'd11) begin
            state <= SCALE;
            feed <= '0;
          end
        end
        SCALE: begin
          feed <= feed + 7'd1;
          if (feed == 7'd66) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // multiplier feed: sine, cosine, a gap for s4, then bands 0..63
  assign feed_band = 6'(feed - 7'd3);

  reciprocal_table table_lookup (
    .band       (feed_band),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation0 <= OP_NONE;
      band0 <= '0;
      multiplicand <= '0;
      multiplier <= '0;
    end else begin
      operation0 <= OP_NONE;
      band0 <= feed_band;
      if (state == SCALE) begin
        if (feed == 7'd0) begin
          operation0 <= OP_SINE;
          multiplicand <= y;
          multiplier <= GAIN;
        end else if (feed == 7'd1) begin
          operation0 <= OP_COSINE;
          multiplicand <= x;
          multiplier <= GAIN;
        end else if (feed >= 7'd3) begin
          operation0 <= OP_BAND;
          multiplier <= reciprocal;
          // -s4 is taken once from the sine result and then held for every band
          if (feed == 7'd3) begin
            multiplicand <= 21'(-sine_scaled);
          end
        end
      end
    end
  end

  assign sine_scaled = 14'(sum >>> 22);

  // product in three slices, then their sum with rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation1 <= OP_NONE;
      band1 <= '0;
      product_low <= '0;
      product_middle <= '0;
      product_high <= '0;
    end else begin
      operation1 <= operation0;
      band1 <= band0;
      product_low <= multiplicand * signed'({1'b0, multiplier[5:0]});
      product_middle <= multiplicand * signed'({1'b0, multiplier[11:6]});
      product_high <= multiplicand * signed'({1'b0, multiplier[16:12]});
    end
  end

  always_comb begin
    case (operation1)
      OP_SINE: round = ROUND_SINE;
      OP_COSINE: round = ROUND_COSINE;
      default: round = ROUND_BAND;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation2 <= OP_NONE;
      band2 <= '0;
      sum <= '0;
    end else begin
      operation2 <= operation1;
      band2 <= band1;
      sum <= 40'(product_low) + (40'(product_middle) <<< 6) + (40'(product_high) <<< 12) + round;
    end
  end

  // results
  assign band_value = 25'(sum >>> 15);

  always_comb begin
    if (band_value > 25'sd6) begin
      band_limited = 4'd6;
    end else if (band_value < -25'sd6) begin
      band_limited = 4'b1010;
    end else begin
      band_limited = band_value[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_ready <= 1'b0;
      range_shift <= '0;
      bands_ready <= '0;
      azimuth_shift <= '0;
    end else begin
      if (start && state == IDLE) begin
        range_ready <= 1'b0;
        bands_ready <= '0;
      end
      if (operation2 == OP_COSINE) begin
        range_ready <= 1'b1;
        range_shift <= 10'(sum >>> 26);
      end
      if (operation2 == OP_BAND) begin
        bands_ready <= {1'b0, band2} + 7'd1;
        for (int b = 0; b < 64; b++) begin
          if (band2 == 6'(b)) begin
            azimuth_shift[4*b +: 4] <= band_limited;
          end
        end
      end
    end
  end

endmodule
