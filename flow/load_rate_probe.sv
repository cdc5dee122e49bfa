// ============================================================================
// load_rate_probe.sv: cycles in which a register group loads, for the bench
// ============================================================================
// Bound into a unit of the RTL by flow/load_rate_binds.sv or
// flow/load_rate_gate_binds.sv (make load-rate, make gate-rate; see
// flow/load_rate.mk). It counts the rising edges of clk with rst_n high and,
// at those edges, the lanes of load that are true: a register group whose
// lanes load on different conditions (one per stream, one per buffer entry)
// gives one lane per condition, each with BITS / LANES bits. The edges are
// counted as the unit's registers see them: load is sampled before the
// edge's updates.
//
// At the end of the run each instance appends one line to the file that the
// plusarg +load_rate_file=NAME names, in the folder of the define
// LOAD_RATE_DIR (the bench names its logs after the plusargs, so the name
// holds no folder): hierarchical path, register, clock, bits, lanes, lane
// cycles with load true, cycles, mean clock period in ns, kind. Nothing is
// printed to the standard output, which ends with the bench's verdict.

`define LOAD_RATE_STRING(text) `"text`"

module load_rate_probe #(
  parameter string REGISTER = "",
  parameter string CLOCK    = "clk",
  parameter int    BITS     = 1,
  parameter int    LANES    = 1,
  parameter string KIND     = "enable"
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] load
);

  longint unsigned cycles;
  longint unsigned loads;
  realtime         first_edge;
  realtime         last_edge;

  // Declared here, not in the final block, so that %m names the probe
  string           file_name;
  string           folder;
  int              file;
  real             period_ns;

  initial begin
    cycles     = 0;
    loads      = 0;
    first_edge = 0.0;
    last_edge  = 0.0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (cycles == 0) begin
        first_edge = $realtime;
      end
      last_edge = $realtime;
      cycles    = cycles + 1;
      loads     = loads + longint'($countones(load));
    end
  end

  final begin
`ifdef LOAD_RATE_DIR
    folder = `LOAD_RATE_STRING(`LOAD_RATE_DIR);
`else
    folder = ".";
`endif
    if ($value$plusargs("load_rate_file=%s", file_name)) begin
      period_ns = (cycles > 1) ? (last_edge - first_edge) / real'(cycles - 1) / 1ns : 0.0;
      file = $fopen({folder, "/", file_name}, "a");
      if (file != 0) begin
        $fwrite(file, "%m\t%s\t%s\t%0d\t%0d\t%0d\t%0d\t%0.4f\t%s\n", REGISTER, CLOCK, BITS, LANES, loads, cycles,
                period_ns, KIND);
        $fclose(file);
      end
    end
  end

endmodule
