// ============================================================================
// slice_lists.sv: linked-list arrays and posted link writes
// ============================================================================

module slice_lists (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       refill_request,
  input  logic [8:0] refill_handle,
  output logic [8:0] refill_data,

  input  logic       link_post,
  input  logic [8:0] link_address,
  input  logic [8:0] link_data,
  output logic       link_backlog
);

  localparam int ENTRIES = 4;

  // --------------------------------------------------------------------------
  // Posted link buffer, oldest entry first
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][8:0] entry_address;
  logic [ENTRIES-1:0][8:0] entry_data;

  // --------------------------------------------------------------------------
  // Refill read
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_match;
  logic               bypass;
  logic [8:0]         bypass_data;
  logic [1:0]         refill_array;

  always_comb begin
    bypass_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_match[e] = entry_valid[e] & (entry_address[e] == refill_handle);
      bypass_data   |= {9{entry_match[e]}} & entry_data[e];
    end
  end

  // A posted write to the address answers the read, so no array is used
  assign bypass = refill_request & |entry_match;

  assign refill_array[0] = refill_request & ~bypass & ~refill_handle[1];
  assign refill_array[1] = refill_request & ~bypass &  refill_handle[1];

  // --------------------------------------------------------------------------
  // Link write of the oldest remaining entry
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] remaining;
  logic [ENTRIES-1:0] oldest;
  logic [8:0]         write_address;
  logic [8:0]         write_data;
  logic [1:0]         link_write;

  assign remaining = entry_valid & ~(entry_match & {ENTRIES{bypass}});

  slice_first_set #(.WIDTH(ENTRIES)) u_oldest (
    .request (remaining),
    .first   (oldest),
    .below   (),
    .any     ()
  );

  always_comb begin
    write_address = '0;
    write_data    = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_address |= {9{oldest[e]}} & entry_address[e];
      write_data    |= {9{oldest[e]}} & entry_data[e];
    end
  end

  assign link_write[0] = |oldest & ~write_address[1] & ~refill_array[0];
  assign link_write[1] = |oldest &  write_address[1] & ~refill_array[1];

  // --------------------------------------------------------------------------
  // Buffer update
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]      keep;
  logic [ENTRIES-1:0]      kept_valid;
  logic [ENTRIES-1:0][8:0] kept_address;
  logic [ENTRIES-1:0][8:0] kept_data;
  logic [ENTRIES:0]        post_slot;
  logic [ENTRIES-1:0]      post_write;
  logic [ENTRIES-1:0]      next_valid;
  logic [ENTRIES-1:0][8:0] next_address;
  logic [ENTRIES-1:0][8:0] next_data;

  assign keep = remaining & ~(oldest & {ENTRIES{|link_write}});

  // Compaction first; the post comes late from the grant and only selects
  always_comb begin
    kept_valid   = '0;
    kept_address = entry_address;
    kept_data    = entry_data;
    post_slot    = {{ENTRIES{1'b0}}, 1'b1};
    for (int e = 0; e < ENTRIES; e++) begin
      if (keep[e]) begin
        for (int f = 0; f < ENTRIES; f++) begin
          if (post_slot[f]) begin
            kept_valid[f]   = 1'b1;
            kept_address[f] = entry_address[e];
            kept_data[f]    = entry_data[e];
          end
        end
        post_slot = post_slot << 1;
      end
    end
  end

  assign post_write = {ENTRIES{link_post}} & post_slot[ENTRIES-1:0];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign next_valid[e]   = kept_valid[e] | post_write[e];
    assign next_address[e] = post_write[e] ? link_address : kept_address[e];
    assign next_data[e]    = post_write[e] ? link_data : kept_data[e];
  end

  assign link_backlog = next_valid[2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    entry_address <= next_address;
    entry_data    <= next_data;
  end

  // --------------------------------------------------------------------------
  // Arrays
  // --------------------------------------------------------------------------

  // Array h[1] holds the next pointer of handle h at {h[8:2], h[0]}. Bits
  // 31:9 are written as zeros and never read.
  logic [1:0][31:0] array_data;

  for (genvar a = 0; a < 2; a++) begin : g_array
    logic [7:0] address;

    assign address = refill_array[a] ? {refill_handle[8:2], refill_handle[0]}
                                     : {write_address[8:2], write_address[0]};

    sram_256x32 u_array (
      .clk          (clk),
      .chip_enable  (refill_array[a] | link_write[a]),
      .write_enable (link_write[a]),
      .address      (address),
      .write_data   ({23'd0, write_data}),
      .read_data    (array_data[a])
    );
  end

  // --------------------------------------------------------------------------
  // Refill return
  // --------------------------------------------------------------------------

  logic       return_bypass;
  logic [8:0] return_bypass_data;
  logic       return_array;

  always_ff @(posedge clk) begin
    return_bypass      <= bypass;
    return_bypass_data <= bypass_data;
    return_array       <= refill_handle[1];
  end

  logic [8:0] return_array_data;

  assign return_array_data = return_array ? array_data[1][8:0] : array_data[0][8:0];
  assign refill_data       = return_bypass ? return_bypass_data : return_array_data;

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
      assert (!(link_post && post_slot[ENTRIES]));
      assert ((entry_match & (entry_match - 1'b1)) == '0);
    end
  end

endmodule
