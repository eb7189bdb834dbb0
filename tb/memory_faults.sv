package memory_faults;

  // one stuck bit a macro, numbered as in MBIST_STATUS: Q0 to Q3, C0 to C3, P0 to P2, OB
  localparam int MACROS = 12;

  // set here, since gate simulation fills the bench's uninitialised variables at random
  bit          planted [MACROS] = '{default: 1'b0};
  int unsigned word [MACROS] = '{default: 0};
  int unsigned position [MACROS] = '{default: 0};
  bit          level [MACROS] = '{default: 1'b0};

endpackage
