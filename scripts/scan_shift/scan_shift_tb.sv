// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift check of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam integer CHAINS    = 16;
  localparam integer PERIOD    = 10;
  localparam integer IN_DELAY  = 3;
  localparam integer MAX_SHOWN = 4;

  // --------------------------------------------------------------------------
  // Clocks, resets and test pins
  // --------------------------------------------------------------------------

  reg         clk_core   = 1'b0;
  reg         clk_apb    = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_apb_n  = 1'b0;
  reg         scan_en    = 1'b1;
  reg         scan_mode  = 1'b1;
  reg  [15:0] scan_in;
  wire [15:0] scan_out;

  `include "ports.svh"

  always #(PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #(PERIOD / 2.0) clk_apb = ~clk_apb;
  end

  // The reset pins toggle off the clock edges all through the shift, because
  // scan_mode must hold both synchronised resets released whatever they do.
  always #317.7 rst_core_n = ~rst_core_n;
  always #443.1 rst_apb_n  = ~rst_apb_n;

  chilkat_rtr dut (.*);

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  integer longest;
  integer bits;
  integer edges;
  integer chain;
  integer step;

  reg [31:0] lfsr [0:CHAINS-1];
  reg        stream [0:CHAINS-1][0:8191];

  integer early_high    = 0;
  integer early_unknown = 0;
  integer early_total   = 0;

  integer checked [0:CHAINS-1];
  integer errors  [0:CHAINS-1];
  integer unknown [0:CHAINS-1];

  function integer length_of(input integer index);
    length_of = {16'd0, CHAIN_LENGTH[16*index +: 16]};
  endfunction

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length_of(chain) > longest) longest = length_of(chain);
    end
    bits  = 2 * longest + 16;
    edges = bits + longest;
    if (edges + 1 > 8192) begin
      $display("SCAN SHIFT FAIL chains of %0d flops are longer than the bench holds", longest);
      $finish;
    end

    // One 32-bit Galois LFSR per chain, each from its own seed
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain]    = 32'h1D872B41 ^ (32'h9E3779B9 * (chain + 1));
      checked[chain] = 0;
      errors[chain]  = 0;
      unknown[chain] = 0;
      for (step = 0; step <= edges; step = step + 1) begin
        stream[chain][step] = lfsr[chain][0];
        lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'hA3000000 : lfsr[chain] >> 1;
      end
      scan_in[chain] = stream[chain][0];
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare, one process per clock
  // --------------------------------------------------------------------------

  // Bit n enters before edge n + 1 and is driven IN_DELAY after edge n. After
  // edge k the last flop of a chain of length L holds bit k - L.
  task automatic shift(input bit on_apb);
    integer edge_count;
    integer index;
    integer length;
    reg     expected;
    begin
      for (edge_count = 1; edge_count <= edges; edge_count = edge_count + 1) begin
        if (on_apb) @(posedge clk_apb);
        else        @(posedge clk_core);

        #(IN_DELAY);
        for (index = 0; index < CHAINS; index = index + 1) begin
          if (CHAIN_ON_APB[index] == on_apb) scan_in[index] = stream[index][edge_count];
        end

        #(PERIOD - IN_DELAY - 1);
        for (index = 0; index < CHAINS; index = index + 1) begin
          length = length_of(index);
          if (CHAIN_ON_APB[index] == on_apb && edge_count < length) begin
            early_total = early_total + 1;
            if (scan_out[index] === 1'b1) early_high = early_high + 1;
            if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) early_unknown = early_unknown + 1;
          end
          if (CHAIN_ON_APB[index] == on_apb && length > 0 && edge_count >= length) begin
            expected = stream[index][edge_count - length] ^ CHAIN_INVERTED[index];
            checked[index] = checked[index] + 1;
            if (scan_out[index] !== expected) begin
              errors[index] = errors[index] + 1;
              if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) unknown[index] = unknown[index] + 1;
              if (errors[index] <= MAX_SHOWN) begin
                $display("chain %0d edge %0d: scan_out %b, expected %b", index, edge_count, scan_out[index], expected);
              end
            end
          end
        end
      end
    end
  endtask

  integer failed;

  initial begin
    #1;
    fork
      shift(1'b0);
      shift(1'b1);
    join

    failed = 0;
    $display("chain  clock     length  inverted   bits  errors  unknown");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("%5d  %s  %6d  %8d  %5d  %6d  %7d", chain, CHAIN_ON_APB[chain] ? "clk_apb " : "clk_core",
               length_of(chain), CHAIN_INVERTED[chain], checked[chain], errors[chain], unknown[chain]);
      if (length_of(chain) == 0 || errors[chain] != 0 || checked[chain] < bits) failed = failed + 1;
    end
    $display("before the first bits: %0d high and %0d unknown of %0d samples", early_high, early_unknown, early_total);
    if (failed == 0) $display("SCAN SHIFT PASS %0d chains, %0d bits shifted into each", CHAINS, bits);
    else             $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
