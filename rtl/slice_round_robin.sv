// ============================================================================
// slice_round_robin.sv: first request at or after a pointer
// ============================================================================

module slice_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] pointer_mask,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_first;
  logic             upper_any;
  logic [WIDTH-1:0] all_first;

  // Requests at or after the pointer, and all requests
  assign upper_request = request & pointer_mask;

  slice_first_set #(.WIDTH(WIDTH)) u_upper (
    .request (upper_request),
    .first   (upper_first),
    .below   (),
    .any     (upper_any)
  );

  slice_first_set #(.WIDTH(WIDTH)) u_all (
    .request (request),
    .first   (all_first),
    .below   (),
    .any     ()
  );

  assign grant = upper_any ? upper_first : all_first;

endmodule
