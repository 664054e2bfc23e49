// ============================================================================
// slice_round_robin.sv: first request at or after a pointer
// ============================================================================

module slice_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] pointer_mask,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] next_pointer_mask
);

  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] upper_below;
  logic             upper_any;
  logic [WIDTH-1:0] all_first;
  logic [WIDTH-1:0] all_below;

  // Requests at or after the pointer, and all requests
  assign upper_request = request & pointer_mask;

  slice_first_set #(.WIDTH(WIDTH)) u_upper (
    .request (upper_request),
    .first   (upper_first),
    .below   (upper_below),
    .any     (upper_any)
  );

  slice_first_set #(.WIDTH(WIDTH)) u_all (
    .request (request),
    .first   (all_first),
    .below   (all_below),
    .any     ()
  );

  assign grant = upper_any ? upper_first : all_first;

  // Pointer past the grant, as a mask of the positions at or after it
  assign next_pointer_mask = (upper_any ? upper_below : all_below) | {WIDTH{grant[WIDTH-1]}};

endmodule
