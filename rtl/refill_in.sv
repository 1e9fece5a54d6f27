module refill_in #(
  parameter int GROUP = 0
) (
  input  logic [3:0]  clk_group,
  input  logic        rst_n,
  input  logic [63:0] refill_tdata,
  input  logic        refill_tvalid,
  input  logic        refill_tuser,
  output logic        refill_tready,
  input  logic        hold,
  input  logic        restart,
  input  logic [15:0] lock_mask,
  output logic        write_valid,
  output logic [3:0]  write_bank,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  output logic        tag_open,
  output logic        tag_close,
  output logic [3:0]  tag_bank,
  output logic [11:0] tag_azimuth,
  output logic        framing_error
);

  logic        clk;
  logic        active;
  logic        beat_valid;
  logic        beat_user;
  logic [63:0] beat_data;
  logic        in_spoke;
  logic [8:0]  count;
  logic [3:0]  spoke_bank;
  logic        header_seen;
  logic        blocked;
  logic        transfer;

  assign clk = clk_group[GROUP];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // a header waits in the input register while its bank is in the locked window
  assign header_seen = beat_valid && beat_user && !in_spoke;
  assign blocked = header_seen && lock_mask[beat_data[3:0]];
  assign refill_tready = active && !hold && !blocked;
  assign transfer = refill_tvalid && refill_tready;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_user <= 1'b0;
      beat_data <= '0;
    end else if (!blocked) begin
      beat_valid <= transfer;
      if (transfer) begin
        beat_user <= refill_tuser;
        beat_data <= refill_tdata;
      end
    end
  end

  assign tag_open = header_seen && !blocked;
  assign write_valid = beat_valid && !beat_user && in_spoke;
  assign tag_close = write_valid && (count == 9'd511);
  assign tag_bank = tag_open ? beat_data[3:0] : spoke_bank;
  assign tag_azimuth = beat_data[11:0];
  assign write_bank = spoke_bank;
  assign write_address = count;
  assign write_data = beat_data;

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_spoke <= 1'b0;
      count <= '0;
      spoke_bank <= '0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= beat_valid && beat_user && in_spoke;
      if (restart) begin
        in_spoke <= 1'b0;
      end else if (tag_open) begin
        in_spoke <= 1'b1;
        count <= '0;
        spoke_bank <= beat_data[3:0];
      end else if (write_valid) begin
        count <= count + 9'd1;
        if (count == 9'd511) begin
          in_spoke <= 1'b0;
        end
      end
    end
  end

endmodule
