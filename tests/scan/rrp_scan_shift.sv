`timescale 1ns/1ps
// Shifts zeros, ones and random data end to end through the scan chains of a netlist and checks every chain cell.
module rrp_scan_shift #(
  parameter int      PORTS = 16,
  parameter realtime HALF = 5.0
) (
  output logic             shift_clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  initial begin
    shift_clk = 1'b0;
    scan_in = '0;
  end

  // CHAIN DESCRIPTION
  int    chains;
  int    length [PORTS];
  bit    invert [PORTS];
  int    in_port [PORTS];
  int    out_port [PORTS];
  string domain [PORTS];
  int    edges;
  int    errors;
  int    report;
  int    seed;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    $fdisplay(report, "error: %s", message);
  endfunction

  function automatic int plusarg_int(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      fail($sformatf("plusarg +%s missing", name));
      return 0;
    end
    return value;
  endfunction

  task automatic read_description();
    chains = plusarg_int("chains");
    if (chains != PORTS) begin
      fail($sformatf("%0d chains described for %0d scan ports", chains, PORTS));
      chains = chains < 0 ? 0 : chains > PORTS ? PORTS : chains;
    end
    for (int c = 0; c < chains; c++) begin
      length[c] = plusarg_int($sformatf("chain%0d_length", c));
      invert[c] = plusarg_int($sformatf("chain%0d_invert", c)) != 0;
      in_port[c] = plusarg_int($sformatf("chain%0d_in", c));
      out_port[c] = plusarg_int($sformatf("chain%0d_out", c));
      if (!$value$plusargs($sformatf("chain%0d_domain=%%s", c), domain[c])) begin
        domain[c] = "?";
      end
      if (4 * length[c] > edges) begin
        edges = 4 * length[c];
      end
    end
  endtask

  // STIMULUS
  // Each chain gets its own length of zeros, then of ones, then random bits to the end, so
  // the longest chain takes four lengths of shifting and every chain flushes its random part.
  bit stream [PORTS][];

  task automatic build_streams();
    for (int c = 0; c < chains; c++) begin
      stream[c] = new[edges + 1];
      for (int k = 1; k <= edges; k++) begin
        if (k <= length[c]) begin
          stream[c][k] = 1'b0;
        end else if (k <= 2 * length[c]) begin
          stream[c][k] = 1'b1;
        end else begin
          stream[c][k] = 1'($urandom());
        end
      end
    end
  endtask

  task automatic pulse();
    shift_clk = 1'b1;
    #(HALF);
    shift_clk = 1'b0;
    #(HALF);
  endtask

  // CHECK
  // After shift edge j the cell at position p of a chain holds the bit applied before edge
  // j - p + 1, inverted once per stage, and scan_out is the cell at position L.
  rrp_scan_cells u_cells ();

  int checked [PORTS];
  int mismatches [PORTS];
  int unknown [PORTS];
  int first_bad [PORTS];
  int cells_checked [PORTS];
  int cells_wrong [PORTS];
  int first_wrong_cell [PORTS];

  function automatic void check_cells(int c, int edge_count);
    logic state [];
    u_cells.read_state(c, state);
    if (state.size() != length[c] + 1) begin
      fail($sformatf("chain %0d: %0d cells probed", c, state.size() - 1));
      return;
    end
    for (int p = 1; p <= length[c] && p <= edge_count; p++) begin
      logic expected;
      expected = stream[c][edge_count - p + 1] ^ p[0];
      cells_checked[c]++;
      if (state[p] !== expected) begin
        cells_wrong[c]++;
        if (first_wrong_cell[c] < 0) begin
          first_wrong_cell[c] = p;
          fail($sformatf("chain %0d: cell %0d of the description holds %b after shift edge %0d, expected %b",
                         c, p, state[p], edge_count, expected));
        end
      end
    end
  endfunction

  task automatic check_outputs(int edge_count);
    for (int c = 0; c < chains; c++) begin
      logic expected;
      logic seen;
      if (edge_count < length[c]) continue;
      expected = stream[c][edge_count - length[c] + 1] ^ invert[c];
      seen = scan_out[out_port[c]];
      checked[c]++;
      if (seen !== expected) begin
        mismatches[c]++;
        if ($isunknown(seen)) begin
          unknown[c]++;
        end
        if (first_bad[c] < 0) begin
          first_bad[c] = edge_count;
          fail($sformatf("chain %0d: scan_out[%0d] is %b after shift edge %0d, expected %b",
                         c, out_port[c], seen, edge_count, expected));
        end
      end
    end
  endtask

  // SETUP
  initial begin
    string report_file;
    if (!$value$plusargs("report=%s", report_file)) begin
      report_file = "scan_sim.txt";
    end
    report = $fopen(report_file, "w");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_description();
    build_streams();
  end

  // SHIFT
  task automatic run();
    for (int c = 0; c < chains; c++) begin
      first_bad[c] = -1;
      first_wrong_cell[c] = -1;
    end
    for (int k = 1; k <= edges; k++) begin
      check_outputs(k - 1);
      for (int c = 0; c < chains; c++) begin
        if (k - 1 == length[c] || k - 1 == 2 * length[c] || k - 1 == 3 * length[c]) begin
          check_cells(c, k - 1);
        end
      end
      for (int c = 0; c < chains; c++) begin
        scan_in[in_port[c]] = stream[c][k];
      end
      #(1.0);
      shift_clk = 1'b1;
      #(HALF);
      shift_clk = 1'b0;
      #(HALF - 1.0);
    end
    check_outputs(edges);
    for (int c = 0; c < chains; c++) begin
      check_cells(c, edges);
    end

    $fdisplay(report, "%0d shift edges at a shift clock period of %0.1f ns, seed %0d", edges, 2.0 * HALF, seed);
    $fdisplay(report, "");
    $fdisplay(report, "chain  domain  length  inverting  scan_out bits  mismatches  unknown  first bad edge  cells checked  cells wrong");
    for (int c = 0; c < chains; c++) begin
      $fdisplay(report, "%5d  %6s  %6d  %9s  %13d  %10d  %7d  %14s  %13d  %11d", c, domain[c], length[c],
                invert[c] ? "yes" : "no", checked[c], mismatches[c], unknown[c],
                first_bad[c] < 0 ? "-" : $sformatf("%0d", first_bad[c]), cells_checked[c], cells_wrong[c]);
      if (checked[c] != edges - length[c] + 1) begin
        fail($sformatf("chain %0d: %0d bits checked", c, checked[c]));
      end
    end
    $fdisplay(report, "");
    $fdisplay(report, "%0d errors", errors);
    $fdisplay(report, "%s", errors == 0 && chains == PORTS ? "PASS" : "FAIL");
    $fclose(report);
  endtask

endmodule
