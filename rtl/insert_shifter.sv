// Byte insertion shifter

module insert_shifter (
  input  logic [511:0]    head,
  input  logic [383:0]    outer,
  input  logic [7:0][6:0] select,
  output logic [1023:0]   data
);

  // Source bytes are numbered with the head first (0 to 63) and the outer header after it
  // (64 to 111). Select bit c is one insertion case: 0 none, 1 to 3 IPv4 at L of 14, 18 and 22,
  // 4 to 6 IPv6 at the same three L.

  // Give the source byte that case c places at output byte j, or -1 for zero
  function automatic int source_of(int c, int j);
    int l2;
    int inserted;
    if (c == 0) begin
      return (j < 64) ? j : -1;
    end
    l2 = 14 + 4 * ((c - 1) % 3);
    inserted = (c < 4) ? 28 : 48;
    if (j < l2) begin
      return j;
    end
    if (j < l2 + inserted) begin
      return 64 + j - l2;
    end
    if (j < 64 + inserted) begin
      return j - inserted;
    end
    return -1;
  endfunction

  // Give the source byte of term t at output byte j, or -1 where there is none. Terms 0 to 2
  // take the head moved by 0, 28 and 48 bytes, terms 3 to 5 the outer header at L of 14, 18, 22.
  function automatic int term_source(int j, int t);
    int shift;
    int l2;
    if (t < 3) begin
      shift = (t == 0) ? 0 : (t == 1) ? 28 : 48;
      return (j >= shift && j - shift < 64) ? j - shift : -1;
    end
    l2 = 14 + 4 * (t - 3);
    return (j >= l2 && j - l2 < 48) ? 64 + j - l2 : -1;
  endfunction

  // Collect the cases that use term t at output byte j
  function automatic logic [6:0] term_cases(int j, int t);
    logic [6:0] cases;
    cases = 7'd0;
    for (int c = 0; c < 7; c++) begin
      cases[c] = (term_source(j, t) >= 0) && (source_of(c, j) == term_source(j, t));
    end
    return cases;
  endfunction

  logic [7:0] source_byte [112];

  for (genvar b = 0; b < 64; b++) begin : g_head_byte
    assign source_byte[b] = head[511 - 8*b -: 8];
  end

  for (genvar b = 0; b < 48; b++) begin : g_outer_byte
    assign source_byte[64 + b] = outer[383 - 8*b -: 8];
  end

  // Build each output byte as an AND-OR of its possible sources
  for (genvar j = 0; j < 128; j++) begin : g_byte
    logic [7:0] term [6];

    for (genvar t = 0; t < 6; t++) begin : g_term
      localparam logic [6:0] CASES = term_cases(j, t);
      localparam int SOURCE = term_source(j, t);

      if (CASES == 7'h7F) begin : g_always
        assign term[t] = source_byte[SOURCE];
      end else if (CASES != 7'h00) begin : g_selected
        assign term[t] = {8{|(select[j / 16] & CASES)}} & source_byte[SOURCE];
      end else begin : g_never
        assign term[t] = 8'h00;
      end
    end

    assign data[1023 - 8*j -: 8] = term[0] | term[1] | term[2] | term[3] | term[4] | term[5];
  end

endmodule
