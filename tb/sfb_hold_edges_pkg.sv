// ============================================================================
// sfb_hold_edges_pkg.sv
// Hold edges of completed quads for the latency check
// ============================================================================

`ifndef SFB_HOLD_EDGES_PKG_SV
`define SFB_HOLD_EDGES_PKG_SV

package sfb_hold_edges_pkg;

  // Edges of one partition at which quads ahead held Line split or Steer
  class sfb_hold_edges;

    longint edges [$];

    // Edges at which a completed quad held Line split or Steer, counted back
    // from its last Steer edge, with one entry of loads per Line split cycle.
    // Its Line split cycles follow each other in Steer with no gap, and each
    // holds Steer in all but its last edge there. Line split holds in the
    // edge of each of its cycles but the last. It gives each later cycle in
    // the edge at which the cycle before enters Merge, and the first in the
    // latest edge before that in which no quad ahead holds.
    function void record(input longint steer_last, input int loads [$]);
      longint steer_end;
      longint steer_start;
      longint split_edge;
      int     last;
      last      = loads.size() - 1;
      steer_end = steer_last;
      for (int index = last; index >= 0; index--) begin
        steer_start = steer_end - loads[index] + 1;
        for (longint held = steer_start; held < steer_end; held++) begin
          edges.push_back(held);
        end
        if (index <= last - 2) begin
          edges.push_back(steer_start - 1);
        end
        if (index == 0 && last >= 1) begin
          split_edge = steer_start - 2;
          while (contains(split_edge)) begin
            split_edge--;
          end
          edges.push_back(split_edge);
        end
        steer_end = steer_start - 1;
      end
    endfunction

    function int count_after(input longint accepted);
      int held;
      held = 0;
      foreach (edges[i]) begin
        if (edges[i] > accepted) begin
          held++;
        end
      end
      return held;
    endfunction

    function bit contains(input longint number);
      foreach (edges[i]) begin
        if (edges[i] == number) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Edges that no quad in flight can count
    function void prune(input longint oldest_accepted);
      for (int i = edges.size() - 1; i >= 0; i--) begin
        if (edges[i] <= oldest_accepted) begin
          edges.delete(i);
        end
      end
    endfunction

    function void clear();
      edges.delete();
    endfunction

  endclass

endpackage

`endif
