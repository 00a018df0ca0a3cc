// bound into the ring node by the reset tests; the source and the copy
// condition are given by the bind, so that the same check serves the
// previous ring node, which copied its registers directly
module copy_window_check #(
  parameter int WIDTH = 40
) (
  input logic             core_clock,
  input logic             enabled,
  input logic             copy,
  input logic [WIDTH-1:0] source
);

  realtime source_changed_at = -1.0;
  realtime core_edge_at = -1.0;
  realtime copy_edge_at = -1.0;

  // a change at the copy edge itself can come after this edge's check
  always @(source) begin
    if ($realtime == copy_edge_at) begin
      $display("FAIL configuration copy: the copied value changed at the copy edge at %0t", $realtime);
    end
    source_changed_at = $realtime;
  end

  always @(posedge core_clock) begin
    if (enabled && copy) begin
      if (source_changed_at > core_edge_at) begin
        $display("FAIL configuration copy: the copied value changed in the core cycle of the copy at %0t", $realtime);
      end
      copy_edge_at = $realtime;
    end
    core_edge_at = $realtime;
  end

endmodule
