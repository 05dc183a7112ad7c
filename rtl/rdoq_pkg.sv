// Parameters and helper functions shared by the engine's modules.
package rdoq_pkg;

  // SIZES
  // The lane count is the configuration: RDOQ_LANES, where the build defines
  // it, else the three lanes of the released engine. Each lane adds sixteen
  // scan chains, so that a core chain stays under 300 flops.
`ifdef RDOQ_LANES
  localparam int LANES = `RDOQ_LANES;
`else
  localparam int LANES = 3;
`endif
  localparam int SCAN_CHAINS = 16 * (LANES + 1);
  localparam int LANES_A = (LANES + 1) / 2;  // lanes on rate copy A
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // BIT LENGTH
  function automatic logic [5:0] bitlen48(input logic [47:0] v);
    logic [5:0] n;
    n = '0;
    for (int k = 0; k < 48; k++) begin
      if (v[k]) begin
        n = 6'(k + 1);
      end
    end
    return n;
  endfunction

  // COST FIELD OF THE DECISION RECORD
  function automatic logic [5:0] cost_exponent(input logic [47:0] v);
    logic [5:0] len;
    len = bitlen48(v);
    return (len > 6'd27) ? (len - 6'd27) : 6'd0;
  endfunction

  function automatic logic [26:0] cost_mantissa(input logic [47:0] v, input logic [5:0] exponent);
    return (exponent == 6'd0) ? v[26:0] : 27'(v >> (exponent - 6'd1));
  endfunction

  function automatic logic [32:0] cost_float(input logic [47:0] v);
    logic [5:0] exponent;
    exponent = cost_exponent(v);
    return {exponent, cost_mantissa(v, exponent)};
  endfunction

  // EOB COST GROUP
  // Group g of an EOB of 1..64 is the bit length of eob - 1.
  function automatic logic [2:0] eob_group(input logic [6:0] eob);
    logic [6:0] below;
    logic [2:0] g;
    below = eob - 7'd1;
    g = '0;
    for (int k = 0; k < 6; k++) begin
      if (below[k]) begin
        g = 3'(k + 1);
      end
    end
    return g;
  endfunction

endpackage
