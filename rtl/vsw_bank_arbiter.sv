// ============================================================================
// vsw_bank_arbiter.sv   Round-robin choice of one bin for a bank
// ============================================================================

module vsw_bank_arbiter
  import vsw_pkg::*;
(
  input  logic [BINS_PER_TILE-1:0] request,
  input  logic [LOCAL_BIN_W-1:0]   first,
  output logic                     found,
  output logic [BINS_PER_TILE-1:0] chosen,
  output logic [LOCAL_BIN_W-1:0]   chosen_bin
);

  // Bins from first upwards win over bins below it
  logic [BINS_PER_TILE-1:0] upper;
  logic [BINS_PER_TILE-1:0] candidates;

  always_comb begin
    for (int i = 0; i < BINS_PER_TILE; i++) begin
      upper[i] = request[i] && (LOCAL_BIN_W'(i) >= first);
    end
  end

  assign found      = request != '0;
  assign candidates = (upper != '0) ? upper : request;

  // Lowest candidate
  always_comb begin
    logic seen;
    seen       = 1'b0;
    chosen_bin = '0;
    for (int i = 0; i < BINS_PER_TILE; i++) begin
      chosen[i]  = candidates[i] & ~seen;
      seen       = seen | candidates[i];
      chosen_bin = chosen_bin | (LOCAL_BIN_W'(i) & {LOCAL_BIN_W{chosen[i]}});
    end
  end

endmodule
