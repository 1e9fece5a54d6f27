module video_in #(
  parameter int GROUP = 0
) (
  input  logic [3:0]  clk_group,
  input  logic        rst_n,
  input  logic [63:0] video_tdata,
  input  logic        video_tvalid,
  input  logic        video_tuser,
  output logic        video_tready,
  input  logic        header_allowed,
  input  logic        data_allowed,
  output logic        header_transfer,
  output logic        data_transfer,
  output logic [8:0]  port_index,
  output logic        in_spoke,
  output logic        header_valid,
  output logic        data_valid,
  output logic [63:0] beat_data,
  output logic [8:0]  beat_index,
  output logic        framing_error
);

  logic       clk;
  logic       active;
  logic       transfer;
  logic [8:0] count;

  assign clk = clk_group[GROUP];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // a header is taken only between spokes and data only inside one
  assign video_tready = active && (in_spoke ? data_allowed : header_allowed);
  assign transfer = video_tvalid && video_tready;
  assign header_transfer = transfer && video_tuser && !in_spoke;
  assign data_transfer = transfer && !video_tuser && in_spoke;
  assign port_index = count;

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_spoke <= 1'b0;
      count <= '0;
    end else if (header_transfer) begin
      in_spoke <= 1'b1;
      count <= '0;
    end else if (data_transfer) begin
      count <= count + 9'd1;
      if (count == 9'd511) begin
        in_spoke <= 1'b0;
      end
    end
  end

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      data_valid <= 1'b0;
      framing_error <= 1'b0;
      beat_index <= '0;
    end else begin
      header_valid <= header_transfer;
      data_valid <= data_transfer;
      framing_error <= transfer && video_tuser && in_spoke;
      beat_index <= count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else if (transfer) begin
      beat_data <= video_tdata;
    end
  end

endmodule
