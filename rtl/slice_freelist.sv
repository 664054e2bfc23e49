// ============================================================================
// slice_freelist.sv: handle allocator, cache and free stack
// ============================================================================

module slice_freelist (
  input  logic             clk,
  input  logic             rst_n,

  output logic [1:0]       alloc_valid,
  output logic [17:0]      alloc_handle,
  input  logic [1:0]       alloc_take,

  input  logic             release_valid,
  input  logic [8:0]       release_handle,

  input  logic             link_backlog,
  input  logic [1:0]       refill_array,

  output logic             critical_push,
  output logic             critical_array,
  output logic             store_valid,
  output logic             store_array,
  output logic [7:0]       store_address,
  output logic [31:0]      store_word,
  output logic             load_valid,
  output logic             load_array,
  output logic [7:0]       load_address,
  input  logic [1:0][31:0] array_data
);

  localparam int SLOTS = 8;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [1:0][8:0]       never_used;
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0][8:0] slot_handle;
  logic [1:0]            offer_valid;
  logic [1:0][8:0]       offer_handle;
  logic [1:0]            offer_cached;
  logic [1:0][SLOTS-1:0] offer_slot;
  logic                  top_valid;
  logic [8:0]            top_handle;
  logic                  load_pending;
  logic                  load_pending_array;

  assign alloc_valid  = offer_valid;
  assign alloc_handle = offer_handle;

  // --------------------------------------------------------------------------
  // Cache occupancy
  // --------------------------------------------------------------------------

  logic [3:0]       held;
  logic [SLOTS-1:0] offered;
  logic [SLOTS-1:0] spare;
  logic [1:0]       take;

  always_comb begin
    held = '0;
    for (int i = 0; i < SLOTS; i++)
      held = held + 4'(slot_valid[i]);
  end

  assign take    = alloc_take & offer_valid;
  assign offered = ({SLOTS{offer_valid[0] & offer_cached[0]}} & offer_slot[0])
                 | ({SLOTS{offer_valid[1] & offer_cached[1]}} & offer_slot[1]);
  assign spare   = slot_valid & ~offered;

  // --------------------------------------------------------------------------
  // Push
  // --------------------------------------------------------------------------

  // A critical push goes ahead of the refill read, and any other push avoids its array
  logic [SLOTS-1:0] critical_anchor;
  logic [8:0]       critical_handle;
  logic [SLOTS-1:0] normal_allowed;
  logic [SLOTS-1:0] normal_anchor;
  logic             normal_any;
  logic [SLOTS-1:0] anchor;
  logic [SLOTS-1:0] first_partner;
  logic [SLOTS-1:0] second_partner;
  logic [8:0]       anchor_handle;
  logic [8:0]       first_handle;
  logic [8:0]       second_handle;

  assign critical_push = held >= 4'd7;

  slice_first_set #(.WIDTH(SLOTS)) u_critical_anchor (
    .request (spare),
    .first   (critical_anchor),
    .below   (),
    .any     ()
  );

  for (genvar i = 0; i < SLOTS; i++) begin : g_allowed
    assign normal_allowed[i] = spare[i] & ~refill_array[slot_handle[i][1]];
  end

  slice_first_set #(.WIDTH(SLOTS)) u_normal_anchor (
    .request (normal_allowed),
    .first   (normal_anchor),
    .below   (),
    .any     (normal_any)
  );

  assign anchor = critical_push ? critical_anchor : normal_anchor;

  slice_first_set #(.WIDTH(SLOTS)) u_first_partner (
    .request (spare & ~anchor),
    .first   (first_partner),
    .below   (),
    .any     ()
  );

  slice_first_set #(.WIDTH(SLOTS)) u_second_partner (
    .request (spare & ~anchor & ~first_partner),
    .first   (second_partner),
    .below   (),
    .any     ()
  );

  always_comb begin
    critical_handle = '0;
    anchor_handle   = '0;
    first_handle  = '0;
    second_handle = '0;
    for (int i = 0; i < SLOTS; i++) begin
      critical_handle |= {9{critical_anchor[i]}} & slot_handle[i];
      anchor_handle   |= {9{anchor[i]}} & slot_handle[i];
      first_handle  |= {9{first_partner[i]}} & slot_handle[i];
      second_handle |= {9{second_partner[i]}} & slot_handle[i];
    end
  end

  assign critical_array = critical_handle[1];
  assign store_valid    = critical_push | ((held >= 4'd6) & normal_any);
  assign store_array    = anchor_handle[1];
  assign store_address  = {anchor_handle[8:2], anchor_handle[0]};

  // Stack word: link valid, link, second handle, first handle
  assign store_word = {4'd0, top_valid, top_handle, second_handle, first_handle};

  // --------------------------------------------------------------------------
  // Pop
  // --------------------------------------------------------------------------

  logic       bank_dry;
  logic [1:0] array_busy;

  assign bank_dry   = (~offer_valid[0] & never_used[0][8]) | (~offer_valid[1] & never_used[1][8]);
  assign array_busy = refill_array | ({2{store_valid}} & {store_array, ~store_array});

  assign load_valid   = (held <= 4'd2) & bank_dry & top_valid & ~load_pending & ~array_busy[top_handle[1]];
  assign load_array   = top_handle[1];
  assign load_address = {top_handle[8:2], top_handle[0]};

  // --------------------------------------------------------------------------
  // Cache update
  // --------------------------------------------------------------------------

  logic [27:0]      load_word;
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] release_slot;
  logic [SLOTS-1:0] pop_slot0;
  logic [SLOTS-1:0] pop_slot1;
  logic [SLOTS-1:0] pop_slot2;
  logic [SLOTS-1:0] cleared;
  logic [SLOTS-1:0] next_slot_valid;
  logic [SLOTS-1:0][8:0] next_slot_handle;

  assign load_word  = load_pending_array ? array_data[1][27:0] : array_data[0][27:0];
  assign free_slots = ~slot_valid;

  // A release takes the lowest free slot, and the popped handles the three after it
  slice_first_set #(.WIDTH(SLOTS)) u_release_slot (
    .request (free_slots & {SLOTS{release_valid}}),
    .first   (release_slot),
    .below   (),
    .any     ()
  );

  slice_first_set #(.WIDTH(SLOTS)) u_pop_slot0 (
    .request (free_slots & ~release_slot & {SLOTS{load_pending}}),
    .first   (pop_slot0),
    .below   (),
    .any     ()
  );

  slice_first_set #(.WIDTH(SLOTS)) u_pop_slot1 (
    .request (free_slots & ~release_slot & ~pop_slot0 & {SLOTS{load_pending}}),
    .first   (pop_slot1),
    .below   (),
    .any     ()
  );

  slice_first_set #(.WIDTH(SLOTS)) u_pop_slot2 (
    .request (free_slots & ~release_slot & ~pop_slot0 & ~pop_slot1 & {SLOTS{load_pending}}),
    .first   (pop_slot2),
    .below   (),
    .any     ()
  );

  assign cleared = ({SLOTS{store_valid}} & (anchor | first_partner | second_partner))
                 | ({SLOTS{take[0] & offer_cached[0]}} & offer_slot[0])
                 | ({SLOTS{take[1] & offer_cached[1]}} & offer_slot[1]);

  always_comb begin
    next_slot_valid  = (slot_valid & ~cleared) | release_slot | pop_slot0 | pop_slot1 | pop_slot2;
    next_slot_handle = slot_handle;
    for (int i = 0; i < SLOTS; i++) begin
      if (release_slot[i])
        next_slot_handle[i] = release_handle;
      if (pop_slot0[i])
        next_slot_handle[i] = top_handle;
      if (pop_slot1[i])
        next_slot_handle[i] = load_word[8:0];
      if (pop_slot2[i])
        next_slot_handle[i] = load_word[17:9];
    end
  end

  // --------------------------------------------------------------------------
  // Offers
  // --------------------------------------------------------------------------

  // Offers are registered from the next state, so each cycle's offer matches its state
  logic [1:0][8:0]       next_never_used;
  logic [1:0]            next_offer_valid;
  logic [1:0][8:0]       next_offer_handle;
  logic [1:0]            next_offer_cached;
  logic [1:0][SLOTS-1:0] next_offer_slot;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [SLOTS-1:0] bank_slots;
    logic [SLOTS-1:0] bank_first;
    logic             bank_any;
    logic [8:0]       bank_handle;

    assign next_never_used[b] = never_used[b] + {8'd0, take[b] & ~offer_cached[b]};

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign bank_slots[i] = next_slot_valid[i] & (next_slot_handle[i][0] == (b == 1));
    end

    slice_first_set #(.WIDTH(SLOTS)) u_bank_slot (
      .request (bank_slots),
      .first   (bank_first),
      .below   (),
      .any     (bank_any)
    );

    always_comb begin
      bank_handle = '0;
      for (int i = 0; i < SLOTS; i++)
        bank_handle |= {9{bank_first[i]}} & next_slot_handle[i];
    end

    assign next_offer_cached[b] = next_never_used[b][8];
    assign next_offer_valid[b]  = (~next_never_used[b][8] | bank_any) & ~link_backlog;
    assign next_offer_handle[b] = next_never_used[b][8] ? bank_handle : {next_never_used[b][7:0], b == 1};
    assign next_offer_slot[b]   = bank_first;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // After reset each bank offers its first never-used handle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      never_used         <= '0;
      slot_valid         <= '0;
      offer_valid        <= 2'b11;
      offer_handle       <= {9'd1, 9'd0};
      offer_cached       <= '0;
      offer_slot         <= '0;
      top_valid          <= 1'b0;
      top_handle         <= '0;
      load_pending       <= 1'b0;
      load_pending_array <= 1'b0;
    end else begin
      never_used         <= next_never_used;
      slot_valid         <= next_slot_valid;
      offer_valid        <= next_offer_valid;
      offer_handle       <= next_offer_handle;
      offer_cached       <= next_offer_cached;
      offer_slot         <= next_offer_slot;
      load_pending       <= load_valid;
      load_pending_array <= load_array;
      if (store_valid) begin
        top_valid  <= 1'b1;
        top_handle <= anchor_handle;
      end else if (load_pending) begin
        top_valid  <= load_word[27];
        top_handle <= load_word[26:18];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_handle <= next_slot_handle;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(release_valid && slot_valid == '1));
      assert (!(store_valid && load_pending));
      assert (!(load_pending && held + 4'd3 + 4'(release_valid) > 4'(SLOTS)));
      assert (!(store_valid && second_partner == '0));
    end
  end

endmodule
