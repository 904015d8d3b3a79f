// Lookup pipeline for drains, installs and conversions, with the tag frame, send queue and east register.
module sb_drain_pipe (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              sweep_busy,
  input  logic              sweep_busy_next,
  output logic              accept_enable,

  output logic              pick_enable,
  input  logic              pick_valid,
  input  logic [5:0]        pick_entry,
  input  logic [33:0]       pick_addr,
  input  logic [9:0]        pick_key,

  output logic [5:0]        decide_entry,
  output logic [4:0]        decide_slot,
  output logic              done_valid,
  output logic              done_sent,
  output logic              wait_valid,
  output logic              reread_valid,
  output logic [5:0]        reread_entry,
  output logic [4:0]        reread_slot,
  output logic              fill_done_valid,
  output logic [1:0]        fill_done_id,

  output logic              read_valid,
  output logic [5:0]        read_row,
  input  logic [511:0]      read_data,
  input  logic [63:0]       read_mask,

  output logic              eng_valid,
  input  logic              eng_ready,
  output logic [511:0]      eng_data,
  output logic [63:0]       eng_mask,
  output logic [33:0]       eng_addr,
  output logic [9:0]        eng_key,
  output logic [55:0]       eng_mac,
  output logic [35:0]       eng_version,
  output logic [4:0]        eng_tag,

  output logic              read_int,
  output logic              read_own,
  output logic [7:0]        read_int_set,
  output logic [7:0]        read_own_set,
  output logic [3:0]        write_int_ways,
  output logic [3:0]        write_own_ways,
  output logic [7:0]        write_int_set,
  output logic [7:0]        write_own_set,
  output logic [127:0]      write_int_word,
  output logic [63:0]       write_own_word,
  output logic              writeback_enable,
  input  logic [3:0][127:0] int_words,
  input  logic [3:0][63:0]  own_words,

  input  logic [4:0]        free_slot,
  input  logic              slot_available_next,
  output logic              record_valid,
  output logic [1:0]        record_way,
  output logic [35:0]       record_version,
  output logic              release_valid,
  output logic              transfer_valid,
  output logic [7:0]        mark_set,
  input  logic [3:0]        mark_ways,

  output logic              miss_valid,
  output logic              miss_kind,
  output logic [33:0]       miss_addr,
  input  logic              install_pending,
  input  logic [1:0]        install_id,
  input  logic              install_kind,
  input  logic [33:0]       install_addr,
  output logic              install_start,
  output logic [1:0]        word_id,
  input  logic [127:0]      install_word,
  input  logic              install_copied,
  output logic              install_retry,
  output logic              evict_push,
  output logic              evict_kind,
  output logic [33:0]       evict_addr,
  output logic [127:0]      evict_data,
  input  logic              evict_room,

  input  logic              conv_request,
  input  logic [27:0]       conv_page,
  input  logic [63:0]       conv_word,
  output logic              conv_start,
  output logic              conv_retry,
  output logic              conv_written,

  input  logic              mac_protocol_error,
  input  logic              fill_protocol_error,
  input  logic              cmd_protocol_error,
  output logic              ev_drain,
  output logic              ev_miss,
  output logic              ev_drop,
  output logic              ev_version,
  output logic              ev_corrected,
  output logic              ev_own_error,
  output logic              ev_ecc_error,
  output logic              ev_protocol_error,
  output logic              log_valid,
  output logic [33:0]       log_addr,
  output logic [9:0]        log_key,
  output logic [9:0]        log_owner,
  output logic [1:0]        log_cause
);

  // FRAME AND PICK
  logic          frame_odd;          // tag reads in even cycles, writes in odd ones
  logic          op_ready;
  logic          op_go;
  logic          op_blocked;
  logic          hold_pick;
  logic [1:0]    op_wait;            // frames an install or conversion has lost to drains
  logic [2:0]    drains_in_flight;
  logic [27:0]   op_page;

  // D2
  logic          d2_drain;
  logic          d2_install;
  logic          d2_convert;
  logic          d2_clk;
  logic [5:0]    d2_entry;
  logic [4:0]    d2_slot;
  logic [1:0]    d2_buffer;
  logic [9:0]    d2_key;
  logic [33:0]   d2_line;
  logic [27:0]   d2_page;
  logic          d2_own;             // an install or conversion on the ownership ways

  // D3
  logic          d3_drain;
  logic          d3_install;
  logic          d3_convert;
  logic          d3_clk;
  logic [5:0]    d3_entry;
  logic [4:0]    d3_slot;
  logic [1:0]    d3_buffer;
  logic [9:0]    d3_key;
  logic [33:0]   d3_line;
  logic [27:0]   d3_page;
  logic          d3_own;
  logic [3:0]    d3_marks;
  logic [119:0]  int_data [4];
  logic [56:0]   own_data [4];
  logic [3:0]    int_corrected;
  logic [3:0]    int_broken;
  logic [3:0]    int_tag_match;
  logic [3:0]    own_tag_match;
  logic [3:0]    own_corrected;
  logic [3:0]    own_broken;
  logic [119:0]  fill_int_data;
  logic [56:0]   fill_own_data;
  logic          fill_int_corrected;
  logic          fill_int_broken;
  logic          fill_own_corrected;
  logic          fill_own_broken;
  logic [7:0]    fill_int_check;     // check bits as the word came
  logic [6:0]    fill_own_check;
  logic          fill_copied;
  logic [127:0]  fill_int_word;
  logic [127:0]  fill_int_word_clean;
  logic [63:0]   fill_own_word;
  logic [63:0]   fill_own_word_clean;
  logic          int_lookup;         // D3 holds a lookup of that cache
  logic          own_lookup;
  logic          reads_int;
  logic          reads_own;
  logic          fill_corrected;

  // DRAIN OUTCOME
  logic [3:0]    int_hit;
  logic [3:0]    own_hit;
  logic          int_found;
  logic          own_found;
  logic [55:0]   hit_mac;
  logic [9:0]    hit_owner;
  logic [3:0]    way_permits;        // shared, or private to the drain's key
  logic [35:0]   new_version;
  logic          own_allowed;
  logic          own_denied;
  logic          ecc_failed;
  logic          drop_own;
  logic          drop_ecc;
  logic [3:0]    version_full;       // stored version at its maximum
  logic          version_exhausted;
  logic          drop_version;
  logic          miss;
  logic          send;
  logic          direct;
  logic          send_direct;

  // VICTIM CHOICE
  logic [3:0]    way_hit;
  logic [3:0]    way_valid;
  logic [3:0]    way_dirty;
  logic [3:0]    way_broken;
  logic [3:0]    way_marked;
  logic [3:0]    empty_ways;
  logic [3:0]    clean_ways;
  logic [3:0]    dirty_ways;
  logic [1:0]    int_pointer;        // round-robin start among clean ways
  logic [1:0]    own_pointer;
  logic [1:0]    pointer;
  logic [1:0]    clean_way;
  logic [1:0]    victim;
  logic [3:0]    victim_onehot;
  logic [3:0]    target;
  logic          placed;
  logic          already;
  logic          op_place;
  logic          overwrite;
  logic          op_write;
  logic          evicting;
  logic          replaced_broken;
  logic [119:0]  victim_int;
  logic [56:0]   victim_own;

  // D4
  logic          d4_clk;
  logic          d4_evict;
  logic          d4_evict_kind;
  logic [33:0]   d4_evict_addr;
  logic [119:0]  d4_evict_payload;
  logic [127:0]  int_evict_word;
  logic [63:0]   own_evict_word;

  // SEND QUEUE AND EAST REGISTER
  logic          eng_valid_q;
  logic          eng_ready_q;
  logic          east_clk;
  logic          east_load;
  logic          queue_push;
  logic          reread_go;
  logic          reread_pending;     // east register loads from the queue head in this cycle
  logic [2:0]    queue_count;
  logic [1:0]    queue_head;
  logic [1:0]    queue_tail;
  wire  [5:0]    queue_entry [4];
  wire  [4:0]    queue_slot [4];
  wire  [33:0]   queue_addr [4];
  wire  [9:0]    queue_key [4];
  wire  [55:0]   queue_mac [4];
  wire  [35:0]   queue_version [4];

  function automatic logic [1:0] lowest(input logic [3:0] vector);
    lowest = 2'd0;
    for (int index = 3; index >= 0; index--)
      if (vector[index])
        lowest = 2'(index);
  endfunction

  // FRAME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_odd     <= 1'b0;
      accept_enable <= 1'b0;
      eng_ready_q   <= 1'b0;
    end else begin
      frame_odd     <= ~frame_odd;
      accept_enable <= ~sweep_busy_next;
      eng_ready_q   <= eng_ready;
    end
  end

  // D1
  // An install or conversion reads in an even cycle that no drain uses. The next odd cycle makes no
  // pick and no write-back, and the next even cycle starts no other install or conversion, so no
  // way changes between any lookup's read and its decision.
  assign op_ready = install_pending | conv_request;
  assign op_go = ~frame_odd & ~sweep_busy & ~pick_valid & ~d3_install & ~d3_convert & op_ready;
  assign install_start = op_go & install_pending;
  assign conv_start = op_go & ~install_pending;
  assign op_page = install_pending ? install_addr[27:0] : conv_page;

  assign read_int = pick_valid | (install_start & ~install_kind);
  assign read_own = pick_valid | (op_go & (~install_pending | install_kind));
  assign read_int_set = pick_valid ? pick_addr[7:0] : install_addr[7:0];
  assign read_own_set = pick_valid ? pick_addr[13:6] : op_page[7:0];

  // PICK WINDOW
  // A pick is offered for the next odd cycle when a slot will be free and every drain in flight
  // could still find room in the send queue. An install kept out for four frames takes the next.
  assign drains_in_flight = 3'(pick_valid) + 3'(d2_drain) + 3'(d3_drain);
  assign op_blocked = ~frame_odd & op_ready & pick_valid;
  assign hold_pick = op_blocked & (op_wait == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_enable <= 1'b0;
      op_wait     <= '0;
    end else begin
      pick_enable <= ~frame_odd & ~sweep_busy & slot_available_next & (drains_in_flight + queue_count < 3'd4) & ~op_go & ~hold_pick;
      op_wait     <= op_go ? 2'd0 : op_wait + 2'(op_blocked);
    end
  end

  // D2 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_drain   <= 1'b0;
      d2_install <= 1'b0;
      d2_convert <= 1'b0;
    end else begin
      d2_drain   <= pick_valid;
      d2_install <= install_start;
      d2_convert <= conv_start;
    end
  end

  sb_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (pick_valid | op_go),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_entry  <= pick_entry;
    d2_slot   <= free_slot;
    d2_buffer <= install_id;
    d2_key    <= pick_key;
    d2_line   <= pick_valid ? pick_addr : install_addr;
    d2_page   <= pick_valid ? pick_addr[33:6] : op_page;
    d2_own    <= ~pick_valid & (~install_pending | install_kind);
  end

  // D2
  // The tag words are checked, corrected and compared here rather than in D3, so that the D3
  // decision reaches the entry table early in its cycle. The data SRAMs are read one edge after
  // the last merge that the pick could have missed.
  assign mark_set = d2_line[7:0];
  assign word_id = d2_buffer;
  assign read_valid = d2_drain | reread_go;
  assign read_row = d2_drain ? d2_entry : queue_entry[queue_head];

  // D3 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_drain   <= 1'b0;
      d3_install <= 1'b0;
      d3_convert <= 1'b0;
    end else begin
      d3_drain   <= d2_drain;
      d3_install <= d2_install;
      d3_convert <= d2_convert;
    end
  end

  sb_clock_gate u_d3_gate (
    .clk         (clk),
    .enable      (d2_drain | d2_install | d2_convert),
    .test_enable (scan_en),
    .gated_clk   (d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    d3_entry  <= d2_entry;
    d3_slot   <= d2_slot;
    d3_buffer <= d2_buffer;
    d3_key    <= d2_key;
    d3_line   <= d2_line;
    d3_page   <= d2_page;
    d3_own    <= d2_own;
    d3_marks  <= mark_ways;
    fill_int_check <= install_word[127:120];
    fill_own_check <= install_word[63:57];
    fill_copied    <= install_copied;
  end

  for (genvar way = 0; way < 4; way++) begin : g_decode
    sb_secded_decode #(
      .DATA_WIDTH (120),
      .TAG_WIDTH  (26)
    ) u_int (
      .clk           (d3_clk),
      .word          (int_words[way]),
      .tag           (d2_line[33:8]),
      .data          (int_data[way]),
      .tag_match     (int_tag_match[way]),
      .corrected     (int_corrected[way]),
      .uncorrectable (int_broken[way])
    );

    sb_secded_decode #(
      .DATA_WIDTH (57),
      .TAG_WIDTH  (20)
    ) u_own (
      .clk           (d3_clk),
      .word          (own_words[way]),
      .tag           (d2_page[27:8]),
      .data          (own_data[way]),
      .tag_match     (own_tag_match[way]),
      .corrected     (own_corrected[way]),
      .uncorrectable (own_broken[way])
    );
  end

  // The fill word is checked in D2 as well. Its tag comparison is not needed.
  sb_secded_decode #(
    .DATA_WIDTH (120),
    .TAG_WIDTH  (26)
  ) u_fill_int (
    .clk           (d3_clk),
    .word          (install_word),
    .tag           (d2_line[33:8]),
    .data          (fill_int_data),
    .tag_match     (),
    .corrected     (fill_int_corrected),
    .uncorrectable (fill_int_broken)
  );

  sb_secded_decode #(
    .DATA_WIDTH (57),
    .TAG_WIDTH  (20)
  ) u_fill_own (
    .clk           (d3_clk),
    .word          (install_word[63:0]),
    .tag           (d2_page[27:8]),
    .data          (fill_own_data),
    .tag_match     (),
    .corrected     (fill_own_corrected),
    .uncorrectable (fill_own_broken)
  );

  // D3 HITS
  for (genvar way = 0; way < 4; way++) begin : g_way
    assign int_hit[way] = int_data[way][118] & ~int_broken[way] & int_tag_match[way];
    assign own_hit[way] = own_data[way][32] & ~own_broken[way] & own_tag_match[way];
    assign way_permits[way] = (own_data[way][31:30] == 2'd2) | ((own_data[way][31:30] == 2'd1) & (own_data[way][29:20] == d3_key));
    assign version_full[way] = &int_data[way][117:82];
    assign way_valid[way] = d3_own ? own_data[way][32] : int_data[way][118];
    assign way_dirty[way] = d3_own ? own_data[way][33] : int_data[way][119];
  end

  assign int_found = |int_hit;
  assign own_found = |own_hit;

  // Every way's version is incremented before the hit selects one, so the carry chain runs in
  // parallel with the hit decision.
  always_comb begin
    hit_mac     = '0;
    new_version = '0;
    hit_owner   = '0;
    for (int way = 0; way < 4; way++) begin
      hit_mac     |= int_data[way][81:26] & {56{int_hit[way]}};
      new_version |= (int_data[way][117:82] + 36'd1) & {36{int_hit[way]}};
      hit_owner   |= own_data[way][29:20] & {10{own_hit[way]}};
    end
  end

  // D3 DRAIN OUTCOME
  // An ownership refusal is final. Otherwise an uncorrectable word in a set without a clean copy
  // drops the line, and only then does a missing word make it wait for a fill.
  assign own_allowed = |(own_hit & way_permits);
  assign own_denied = own_found & ~own_allowed;
  assign ecc_failed = (|int_broken & ~int_found) | (|own_broken & ~own_found);
  assign drop_own = d3_drain & own_denied;
  assign drop_ecc = d3_drain & ~own_denied & ecc_failed;
  assign miss = d3_drain & ~own_denied & ~ecc_failed & ~(int_found & own_found);

  // A line whose stored version is all ones is dropped instead of wrapping to a version that has
  // already been used under its key.
  assign version_exhausted = |(int_hit & version_full);
  assign drop_version = d3_drain & int_found & own_found & own_allowed & version_exhausted;
  assign send = d3_drain & int_found & own_found & own_allowed & ~version_exhausted;
  assign direct = (queue_count == '0) & (~eng_valid_q | eng_ready_q);
  assign send_direct = send & direct;

  assign decide_entry = d3_entry;
  assign decide_slot = d3_slot;
  assign done_valid = send_direct | drop_own | drop_ecc | drop_version;
  assign done_sent = send;
  assign wait_valid = miss;

  assign record_valid = send;
  assign record_way = {int_hit[3] | int_hit[2], int_hit[3] | int_hit[1]};
  assign record_version = new_version;
  assign release_valid = drop_own | drop_ecc | drop_version | miss;

  // The integrity word is requested first when both words are missing.
  assign miss_valid = miss;
  assign miss_kind = int_found;
  assign miss_addr = int_found ? {6'd0, d3_page} : d3_line;

  // D3 VICTIM CHOICE
  // Ways recorded by a slot are never replaced. An empty or uncorrectable way goes first, then a
  // clean way in round-robin order, then a dirty way when the evict queue has room.
  assign way_hit = d3_own ? own_hit : int_hit;
  assign way_broken = d3_own ? own_broken : int_broken;
  assign way_marked = d3_own ? 4'b0000 : d3_marks;
  assign pointer = d3_own ? own_pointer : int_pointer;
  assign empty_ways = ~way_marked & (~way_valid | way_broken);
  assign clean_ways = ~way_marked & way_valid & ~way_broken & ~way_dirty;
  assign dirty_ways = ~way_marked & way_valid & ~way_broken & way_dirty;

  always_comb begin
    logic found;
    found = 1'b0;
    clean_way = pointer;
    for (int step = 0; step < 4; step++) begin
      if (!found && clean_ways[pointer + 2'(step)]) begin
        clean_way = pointer + 2'(step);
        found = 1'b1;
      end
    end
  end

  always_comb begin
    if (|empty_ways)
      victim = lowest(empty_ways);
    else if (|clean_ways)
      victim = clean_way;
    else
      victim = lowest(dirty_ways);
  end

  assign victim_onehot = 4'b0001 << victim;
  assign placed = |empty_ways | |clean_ways | (|dirty_ways & evict_room);
  assign already = |way_hit;

  // An install never finds its own word cached: a word enters the set only through its fill
  // buffer, or through a conversion, which waits until no entry of its page waits for a fill.
  // A conversion overwrites its page's cached word in place.
  assign op_place = (d3_install | (d3_convert & ~already)) & placed;
  assign overwrite = d3_convert & already;
  assign op_write = op_place | overwrite;
  assign target = overwrite ? way_hit : victim_onehot;
  assign evicting = op_place & ~|empty_ways & ~|clean_ways;
  assign replaced_broken = op_place & |(victim_onehot & way_broken);
  assign victim_int = int_data[victim];
  assign victim_own = own_data[victim];

  assign fill_done_valid = d3_install & placed;
  assign fill_done_id = d3_buffer;
  assign install_retry = d3_install & ~placed;
  assign conv_retry = d3_convert & ~already & ~placed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_pointer <= '0;
      own_pointer <= '0;
    end else if (op_place && !(|empty_ways) && |clean_ways) begin
      if (d3_own)
        own_pointer <= clean_way + 2'd1;
      else
        int_pointer <= clean_way + 2'd1;
    end
  end

  // D3 FILL WORDS
  // A fill word from memory is installed corrected and clean, with the tag and valid bit of the
  // address it was requested for, so memory's all-zero word starts a line at version 0 or a page
  // with no owner. A word copied from the evict queue is installed dirty. An uncorrectable word
  // is installed as it came, so the drain that meets it is dropped.
  sb_secded_encode #(
    .DATA_WIDTH (120)
  ) u_fill_int_encode (
    .data ({fill_copied, 1'b1, fill_int_data[117:26], d3_line[33:8]}),
    .word (fill_int_word_clean)
  );

  sb_secded_encode #(
    .DATA_WIDTH (57)
  ) u_fill_own_encode (
    .data ({fill_own_data[56:34], fill_copied, 1'b1, fill_own_data[31:20], d3_page[27:8]}),
    .word (fill_own_word_clean)
  );

  assign fill_int_word = fill_int_broken ? {fill_int_check, fill_int_data} : fill_int_word_clean;
  assign fill_own_word = fill_own_broken ? {fill_own_check, fill_own_data} : fill_own_word_clean;

  // D4 TAG WRITES
  // A drop for an uncorrectable word clears the bad ways, so the next drain of the set misses
  // cleanly and fills.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_int_ways <= '0;
      write_own_ways <= '0;
      d4_evict       <= 1'b0;
      conv_written   <= 1'b0;
    end else begin
      write_int_ways <= (op_write & ~d3_own) ? target : int_broken & {4{drop_ecc}};
      write_own_ways <= (op_write & d3_own) ? target : own_broken & {4{drop_ecc}};
      d4_evict       <= evicting;
      conv_written   <= d3_convert & op_write;
    end
  end

  sb_clock_gate u_d4_gate (
    .clk         (clk),
    .enable      (op_write | drop_ecc),
    .test_enable (scan_en),
    .gated_clk   (d4_clk)
  );

  always_ff @(posedge d4_clk) begin
    write_int_set    <= d3_line[7:0];
    write_own_set    <= d3_page[7:0];
    write_int_word   <= drop_ecc ? 128'd0 : fill_int_word;
    write_own_word   <= drop_ecc ? 64'd0 : d3_convert ? conv_word : fill_own_word;
    d4_evict_kind    <= d3_own;
    d4_evict_addr    <= d3_own ? {6'd0, victim_own[19:0], d3_page[7:0]} : {victim_int[25:0], d3_line[7:0]};
    d4_evict_payload <= d3_own ? {63'd0, victim_own[56:34], 1'b0, victim_own[32:0]} : {1'b0, victim_int[118:0]};
  end

  // No write-back in D2 of an install or conversion. The marks taken in that cycle would still
  // hold the freed way, and an install blocked on them would miss the wake-up of that write-back.
  assign writeback_enable = frame_odd & ~d2_install & ~d2_convert & ~|write_int_ways & ~|write_own_ways;

  // D4 EVICT
  // The evicted word leaves corrected, clean and with new check bits.
  sb_secded_encode #(
    .DATA_WIDTH (120)
  ) u_int_evict (
    .data (d4_evict_payload),
    .word (int_evict_word)
  );

  sb_secded_encode #(
    .DATA_WIDTH (57)
  ) u_own_evict (
    .data (d4_evict_payload[56:0]),
    .word (own_evict_word)
  );

  assign evict_push = d4_evict;
  assign evict_kind = d4_evict_kind;
  assign evict_addr = d4_evict_addr;
  assign evict_data = d4_evict_kind ? {64'd0, own_evict_word} : int_evict_word;

  // SEND QUEUE
  // A decided line waits here without its data while the east register is taken. Its head rereads
  // the data SRAMs when the east register will be empty one cycle later, and loads it then.
  assign queue_push = send & ~direct;
  assign reread_go = (queue_count != '0) & ~reread_pending & ~d2_drain & (~eng_valid_q | eng_ready_q);
  assign reread_valid = reread_go;
  assign reread_entry = queue_entry[queue_head];
  assign reread_slot = queue_slot[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_pending <= 1'b0;
      queue_count    <= '0;
      queue_head     <= '0;
      queue_tail     <= '0;
    end else begin
      reread_pending <= reread_go;
      queue_count    <= queue_count + 3'(queue_push) - 3'(reread_pending);
      queue_head     <= queue_head + 2'(reread_pending);
      queue_tail     <= queue_tail + 2'(queue_push);
    end
  end

  for (genvar place = 0; place < 4; place++) begin : g_queue
    logic        place_clk;
    logic [5:0]  entry;
    logic [4:0]  slot;
    logic [33:0] addr;
    logic [9:0]  key;
    logic [55:0] mac;
    logic [35:0] version;

    sb_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_tail == 2'(place))),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      entry   <= d3_entry;
      slot    <= d3_slot;
      addr    <= d3_line;
      key     <= d3_key;
      mac     <= hit_mac;
      version <= new_version;
    end

    assign queue_entry[place] = entry;
    assign queue_slot[place] = slot;
    assign queue_addr[place] = addr;
    assign queue_key[place] = key;
    assign queue_mac[place] = mac;
    assign queue_version[place] = version;
  end

  // EAST REGISTER
  assign east_load = send_direct | reread_pending;
  assign eng_valid = eng_valid_q & port_rst_n;
  assign transfer_valid = eng_valid & eng_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      eng_valid_q <= 1'b0;
    else
      eng_valid_q <= east_load | (eng_valid_q & ~eng_ready_q);
  end

  sb_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    eng_data    <= read_data;
    eng_mask    <= read_mask;
    eng_addr    <= reread_pending ? queue_addr[queue_head] : d3_line;
    eng_key     <= reread_pending ? queue_key[queue_head] : d3_key;
    eng_mac     <= reread_pending ? queue_mac[queue_head] : hit_mac;
    eng_version <= reread_pending ? queue_version[queue_head] : new_version;
    eng_tag     <= reread_pending ? queue_slot[queue_head] : d3_slot;
  end

  // EVENTS AND ERROR LOG
  // The ways of a cache that this lookup did not read still show an older word, so they are left
  // out of the corrected count. An install or a conversion that finds no way to use comes round
  // again, so its words are counted only in the attempt that writes.
  assign ev_drain = transfer_valid;
  assign int_lookup = d3_drain | ((d3_install | d3_convert) & ~d3_own);
  assign own_lookup = d3_drain | ((d3_install | d3_convert) & d3_own);
  assign reads_int = d3_drain | (op_write & ~d3_own);
  assign reads_own = d3_drain | (op_write & d3_own);
  assign fill_corrected = d3_own ? fill_own_corrected : fill_int_corrected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_miss           <= 1'b0;
      ev_drop           <= 1'b0;
      ev_version        <= 1'b0;
      ev_corrected      <= 1'b0;
      ev_own_error      <= 1'b0;
      ev_ecc_error      <= 1'b0;
      ev_protocol_error <= 1'b0;
      log_valid         <= 1'b0;
    end else begin
      ev_miss           <= miss;
      ev_drop           <= drop_own | drop_ecc | drop_version;
      ev_version        <= (send & new_version[35]) | drop_version;
      ev_corrected      <= (reads_int & |int_corrected) | (reads_own & |own_corrected) | (fill_done_valid & fill_corrected);
      ev_own_error      <= drop_own;
      ev_ecc_error      <= drop_ecc | replaced_broken;
      ev_protocol_error <= mac_protocol_error | fill_protocol_error | cmd_protocol_error;
      log_valid         <= drop_own | drop_ecc | drop_version;
    end
  end

  always_ff @(posedge clk) begin
    log_addr  <= d3_line;
    log_key   <= d3_key;
    log_owner <= hit_owner;
    log_cause <= drop_own ? 2'd1 : drop_ecc ? 2'd2 : 2'd3;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(d3_install && already));
  assert property (@(posedge clk) disable iff (!rst_n) !int_lookup || (int_hit & (int_hit - 4'd1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !own_lookup || (own_hit & (own_hit - 4'd1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) !(pick_valid && op_go));
  assert property (@(posedge clk) disable iff (!rst_n) !(pick_enable && (d2_install || d2_convert)));
  assert property (@(posedge clk) disable iff (!rst_n) !(writeback_enable && (d2_install || d2_convert)));
  assert property (@(posedge clk) disable iff (!rst_n) !(op_go && (d3_install || d3_convert)));

endmodule
