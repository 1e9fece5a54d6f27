module llr_table #(
  parameter int LANES = 8
) (
  input  logic [511:0]         slot_llr,
  input  logic                 slot,
  input  logic [5*LANES-1:0]   entry_index,
  output logic [8*LANES-1:0]   entry
);

  logic [255:0] table_entries;

  // one slot select shared by every read port
  assign table_entries = slot ? slot_llr[511:256] : slot_llr[255:0];

  for (genvar j = 0; j < LANES; j++) begin : port
    assign entry[8*j+7:8*j] = table_entries[8*entry_index[5*j+4:5*j] +: 8];
  end

endmodule
