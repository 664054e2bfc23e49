// ============================================================================
// slice_freelist.sv: free handle set and per-bank offers
// ============================================================================

module slice_freelist (
  input  logic        clk,
  input  logic        rst_n,

  output logic [1:0]  alloc_valid,
  output logic [17:0] alloc_handle,
  input  logic [1:0]  alloc_take,

  input  logic        release_valid,
  input  logic [8:0]  release_handle,

  input  logic        backlog_without_post,
  input  logic        backlog_with_post,
  input  logic        post_held
);

  localparam int HANDLES = 512;
  localparam int BANK    = HANDLES / 2;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // A handle leaves the free set when it becomes a bank's candidate, so the
  // set and the two candidates together hold every free handle.
  logic [HANDLES-1:0] free;
  logic [1:0]         candidate_valid;
  logic [1:0][8:0]    candidate_handle;
  logic [1:0]         offer_valid;
  logic [1:0]         offer_idle;
  logic [1:0]         offer_posted;
  logic [1:0]         take;

  // The offer is withheld while the link buffer will hold three writes or
  // more. Whether the last cycle's post counts is known late, so both
  // outcomes are registered and the held post selects.
  assign offer_valid  = post_held ? offer_posted : offer_idle;
  assign alloc_valid  = offer_valid;
  assign alloc_handle = candidate_handle;
  assign take         = alloc_take & offer_valid;

  // --------------------------------------------------------------------------
  // Candidate per bank
  // --------------------------------------------------------------------------

  logic [1:0]         next_candidate_valid;
  logic [1:0][8:0]    next_candidate_handle;
  logic [HANDLES-1:0] chosen;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [BANK-1:0] bank_free;
    logic [BANK-1:0] bank_first;
    logic            bank_any;
    logic [7:0]      bank_index;
    logic            search;

    for (genvar i = 0; i < BANK; i++) begin : g_handle
      assign bank_free[i]      = free[2 * i + b];
      assign chosen[2 * i + b] = search & bank_first[i];
    end

    // Lowest free handle of the bank at the start of the cycle
    slice_first_set #(.WIDTH(BANK)) u_lowest (
      .request (bank_free),
      .first   (bank_first),
      .below   (),
      .any     (bank_any)
    );

    always_comb begin
      bank_index = '0;
      for (int i = 0; i < BANK; i++)
        bank_index |= {8{bank_first[i]}} & 8'(i);
    end

    // An untaken candidate stays, withheld or not
    assign search                   = take[b] | ~candidate_valid[b];
    assign next_candidate_valid[b]  = search ? bank_any : 1'b1;
    assign next_candidate_handle[b] = search ? {bank_index, 1'(b)} : candidate_handle[b];
  end

  // --------------------------------------------------------------------------
  // Free set
  // --------------------------------------------------------------------------

  logic [HANDLES-1:0] released;

  always_comb begin
    released = '0;
    released[release_handle] = release_valid;
  end

  // After reset handles 0 and 1 are the candidates and the rest are free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free             <= {{(HANDLES - 2){1'b1}}, 2'b00};
      candidate_valid  <= 2'b11;
      candidate_handle <= {9'd1, 9'd0};
      offer_idle       <= 2'b11;
      offer_posted     <= 2'b11;
    end else begin
      free             <= (free & ~chosen) | released;
      candidate_valid  <= next_candidate_valid;
      candidate_handle <= next_candidate_handle;
      offer_idle       <= next_candidate_valid & {2{~backlog_without_post}};
      offer_posted     <= next_candidate_valid & {2{~backlog_with_post}};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A random start is not judged before the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(release_valid && free[release_handle]));
      assert (!(release_valid && candidate_valid[release_handle[0]]
                && candidate_handle[release_handle[0]] == release_handle));
    end
  end

endmodule
