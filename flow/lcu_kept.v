// Kept carry lookahead

// Map every add, subtract and compare of 4 bits or more onto Han-Carlson
// stages (a Brent-Kung stage, Kogge-Stone stages over the odd bits, then a
// Brent-Kung stage for the even bits) whose combining nodes are kept wires,
// so that ABC maps one stage at a time. ABC's area recovery otherwise folds
// prefix adders back into ripples wherever its own critical path allows, and
// which adders it picks changes from one netlist to the next (run 029: a
// 27-bit Gram sum as 45 gates in a row). Narrower carries fall through to
// the next map, and the synthesis script releases the kept wires after ABC.
(* techmap_celltype = "$lcu" *)
module _70_lcu_kept (P, G, CI, CO);
  parameter WIDTH = 2;

  (* force_downto *)
  input [WIDTH-1:0] P, G;
  input CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  wire _TECHMAP_FAIL_ = WIDTH < 4;

  // stage 0 is the input, stages 1 to STAGES combine. Only the combining
  // nodes are kept wires: a kept wire on a bit that passes a stage would
  // alias another, and synthesis buffers such feedthroughs. The propagate
  // words of the last two stages are not needed.
  localparam integer STAGES = $clog2(WIDTH) + 1;

  wire [(STAGES+1)*WIDTH-1:0] g_all;
  wire [(STAGES+1)*WIDTH-1:0] p_all;

  assign p_all[WIDTH-1:0] = P;
  assign g_all[WIDTH-1:0] = G | (P[0] & CI);

  genvar s, j;
  generate
    for (s = 1; s <= STAGES; s = s + 1) begin : stage
      for (j = 0; j < WIDTH; j = j + 1) begin : b
        localparam integer LAST = (s == STAGES);
        localparam integer SPAN = (s == 1 || LAST) ? 1 : (1 << (s - 1));
        localparam integer ACTIVE = LAST ? ((j % 2 == 0) && (j > 0)) : ((j % 2 == 1) && (j >= SPAN));
        if (ACTIVE) begin : combine
          (* keep *)
          wire g_node;
          assign g_node = g_all[(s-1)*WIDTH+j] | (p_all[(s-1)*WIDTH+j] & g_all[(s-1)*WIDTH+j-SPAN]);
          assign g_all[s*WIDTH+j] = g_node;
          if (s + 2 <= STAGES) begin : propagate
            (* keep *)
            wire p_node;
            assign p_node = p_all[(s-1)*WIDTH+j] & p_all[(s-1)*WIDTH+j-SPAN];
            assign p_all[s*WIDTH+j] = p_node;
          end else begin : unused
            assign p_all[s*WIDTH+j] = 1'b0;
          end
        end else begin : pass
          assign g_all[s*WIDTH+j] = g_all[(s-1)*WIDTH+j];
          assign p_all[s*WIDTH+j] = p_all[(s-1)*WIDTH+j];
        end
      end
    end
  endgenerate

  assign CO = g_all[STAGES*WIDTH +: WIDTH];
endmodule
