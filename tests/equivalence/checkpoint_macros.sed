/^  slb_sram_64x256 u_row[0-2] ($/,/^  );$/d
/^  logic \[255:0\] read_data \[3\];$/d
s/^  output logic \[127:0\]         restore_masks$/&,\n  input  logic [255:0]         read_data [3]/
