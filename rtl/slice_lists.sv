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

  // Three entries or more after this cycle without the post, and with it;
  // and the post of the previous cycle, held
  output logic       backlog_without_post,
  output logic       backlog_with_post,
  output logic       post_held
);

  localparam int ENTRIES = 4;

  // --------------------------------------------------------------------------
  // Posted link buffer, oldest entry first
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][8:0] entry_address;
  logic [ENTRIES-1:0][8:0] entry_data;

  // A post is held for one cycle in a register of its own and joins the
  // buffer behind its valid entries in the next, because it comes late from
  // the insert's queue select. Every test below reads the buffer with the
  // held post in its first free slot, so the buffer behaves as if the post
  // had been written into that slot directly.
  logic                    held_valid;
  logic [8:0]              held_address;
  logic [8:0]              held_data;
  logic [ENTRIES-1:0]      slot_valid;
  logic [ENTRIES-1:0][8:0] slot_address;
  logic [ENTRIES-1:0][8:0] slot_data;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_slot
    logic first_free;

    if (e == 0) begin : g_first
      assign first_free = ~entry_valid[0];
    end else begin : g_next
      assign first_free = entry_valid[e-1] & ~entry_valid[e];
    end

    assign slot_valid[e]   = entry_valid[e] | (held_valid & first_free);
    assign slot_address[e] = entry_valid[e] ? entry_address[e] : held_address;
    assign slot_data[e]    = entry_valid[e] ? entry_data[e] : held_data;
  end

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
      entry_match[e] = slot_valid[e] & (slot_address[e] == refill_handle);
      bypass_data   |= {9{entry_match[e]}} & slot_data[e];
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

  assign remaining = slot_valid & ~(entry_match & {ENTRIES{bypass}});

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
      write_address |= {9{oldest[e]}} & slot_address[e];
      write_data    |= {9{oldest[e]}} & slot_data[e];
    end
  end

  assign link_write[0] = |oldest & ~write_address[1] & ~refill_array[0];
  assign link_write[1] = |oldest &  write_address[1] & ~refill_array[1];

  // --------------------------------------------------------------------------
  // Buffer update
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]      hit;
  logic                    written;
  logic [ENTRIES-1:0][1:0] shift;
  logic [ENTRIES-1:0]      kept_valid;
  logic [ENTRIES-1:0][8:0] kept_address;
  logic [ENTRIES-1:0][8:0] kept_data;
  logic [ENTRIES:0]        post_slot;

  // The valid entries stay packed from entry 0 in age order (asserted
  // below). At most two leave in a cycle: the one that answered a refill
  // read, and the oldest remaining one once it is written. Each entry that
  // stays moves down by the number that left at or below it, so each slot's
  // shift is formed from the match bits directly, beside the write select
  // and not behind it.
  assign hit = entry_match & {ENTRIES{bypass}};

  // Without a bypass the oldest entry is entry 0, and its write waits only
  // for a refill read of the same array. A bypass uses no array.
  assign written = bypass ? (hit[0] ? slot_valid[1] : slot_valid[0])
                          : slot_valid[0] & ~(refill_request & (refill_handle[1] == slot_address[0][1]));

  for (genvar i = 0; i < ENTRIES; i++) begin : g_shift
    logic hit_at;
    logic hit_above;

    assign hit_at = |hit[i:0];
    if (i + 1 < ENTRIES) begin : g_above
      assign hit_above = |hit[i+1:0];
    end else begin : g_top
      assign hit_above = |hit;
    end

    assign shift[i] = written ? (hit_above ? 2'd2 : 2'd1) : (hit_at ? 2'd1 : 2'd0);
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      kept_valid[i]   = 1'b0;
      kept_address[i] = slot_address[i];
      kept_data[i]    = slot_data[i];
      for (int k = 0; k < 3; k++) begin
        if (shift[i] == 2'(k) && i + k < ENTRIES) begin
          kept_valid[i]   = slot_valid[i + k];
          kept_address[i] = slot_address[i + k];
          kept_data[i]    = slot_data[i + k];
        end
      end
    end
  end

  // The post joins the first free slot after compaction, from the held
  // register in the next cycle
  assign post_slot[0] = ~kept_valid[0];
  for (genvar i = 1; i < ENTRIES; i++) begin : g_post_slot
    assign post_slot[i] = kept_valid[i-1] & ~kept_valid[i];
  end
  assign post_slot[ENTRIES] = kept_valid[ENTRIES-1];

  // Three entries or more after this cycle, the held post counted. The post
  // comes late, so the free list registers both outcomes and the held post
  // selects between them in the next cycle.
  assign backlog_without_post = kept_valid[2];
  assign backlog_with_post    = kept_valid[1];
  assign post_held            = held_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      held_valid  <= 1'b0;
    end else begin
      entry_valid <= kept_valid;
      held_valid  <= link_post;
    end
  end

  always_ff @(posedge clk) begin
    entry_address <= kept_address;
    entry_data    <= kept_data;
    held_address  <= link_address;
    held_data     <= link_data;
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
      assert ((entry_valid & (entry_valid + 1'b1)) == '0);
      assert ((slot_valid & (slot_valid + 1'b1)) == '0);
      assert (!(held_valid && (&entry_valid)));
    end
  end

endmodule
