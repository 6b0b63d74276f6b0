# Takes the relay's flush and descriptor hop registers out, so that the
# strip's registers drive the partitions' pins and take flush_done directly.
/Flush and descriptor hop/,/^  end$/{
  s/(\* keep \*) always_ff @(posedge clk) begin/always_comb begin/
  s/<=/=/
}
