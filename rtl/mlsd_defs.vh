`ifndef MLSD_DEFS_VH
`define MLSD_DEFS_VH

`define MLSD_OVERLAP 4

`endif
