// Variables common to the testbench and the frontend model
package bench_pkg;

  // Sample word the frontend model puts on its pins at the next rising clk
  logic [30:0] frontend_word = '0;

  // Register port activity seen by the frontend model
  int unsigned frontend_strobes = 0;
  int unsigned frontend_writes = 0;
  logic [7:0]  frontend_write_address = '0;
  logic [15:0] frontend_write_data = '0;

  // The model drives this on reg_rdata in every cycle that does not follow
  // a read, so that a bridge capturing in the wrong cycle gets a wrong word.
  localparam logic [15:0] FRONTEND_IDLE_RDATA = 16'hBAD0;

endpackage
