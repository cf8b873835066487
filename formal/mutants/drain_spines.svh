  // both spines, on the chain under test as the long chain's collector input
  logic               list_valid_original, list_valid_mutated;
  logic [DRAIN_W-1:0] list_data_original, list_data_mutated;
  logic               list_last_original, list_last_mutated;
  logic               skid_full_original, skid_full_mutated;
  logic               skid_half_original, skid_half_mutated;
  logic               pass_end_original, pass_end_mutated;
  logic [4*OFFSET_W+1:0] offset_beat_original, offset_beat_mutated;
  logic [TAG_W-1:0]   list_beats_original, list_beats_mutated;

  drain_spine u_spine_original (
    .clk(clk), .rst_n(rst_n), .spine_rst_n(spine_rst_n), .stall(stall), .short_data(short_data),
    .long_data({chain_2_data, chain_7_data, `SPINE_DATA_13_ORIGINAL, `SPINE_DATA_12_ORIGINAL}),
    .long_kind(`SPINE_KIND_13), .long_tag(`SPINE_TAG_13),
    .record_valid(record_valid), .record_last(record_last), .group_run(group_run), .group(group),
    .group_record(group_record), .list_ready(list_ready),
    .list_valid(list_valid_original), .list_data(list_data_original), .list_last(list_last_original), .skid_full(skid_full_original),
    .skid_half(skid_half_original), .pass_end(pass_end_original), .offset_beat(offset_beat_original), .list_beats(list_beats_original)
  );

  drain_spine u_spine_mutated (
    .clk(clk), .rst_n(rst_n), .spine_rst_n(spine_rst_n), .stall(stall), .short_data(short_data),
    .long_data({chain_2_data, chain_7_data, `SPINE_DATA_13_MUTATED, `SPINE_DATA_12_MUTATED}),
    .long_kind(`SPINE_KIND_13), .long_tag(`SPINE_TAG_13),
    .record_valid(record_valid), .record_last(record_last), .group_run(group_run), .group(group),
    .group_record(group_record), .list_ready(list_ready),
    .list_valid(list_valid_mutated), .list_data(list_data_mutated), .list_last(list_last_mutated), .skid_full(skid_full_mutated),
    .skid_half(skid_half_mutated), .pass_end(pass_end_mutated), .offset_beat(offset_beat_mutated), .list_beats(list_beats_mutated)
  );

  // The spine outputs that reach the block's ports or its control are the same, and so is every register
  // behind them that a later beat can read.
  always @* begin
    assert (list_valid_original == list_valid_mutated);
    assert (list_data_original == list_data_mutated);
    assert (list_last_original == list_last_mutated);
    assert (skid_full_original == skid_full_mutated);
    assert (skid_half_original == skid_half_mutated);
    assert (pass_end_original == pass_end_mutated);
    assert (offset_beat_original == offset_beat_mutated);
    assert (list_beats_original == list_beats_mutated);

    assert (u_spine_original.u_drain_collect.short_early == u_spine_mutated.u_drain_collect.short_early);
    assert (u_spine_original.u_drain_collect.short_late == u_spine_mutated.u_drain_collect.short_late);
    assert (u_spine_original.u_drain_collect.collect_valid == u_spine_mutated.u_drain_collect.collect_valid);
    assert (u_spine_original.u_drain_collect.collect_last == u_spine_mutated.u_drain_collect.collect_last);
    if (u_spine_original.u_drain_collect.collect_valid)
      assert (u_spine_original.u_drain_collect.collect_data == u_spine_mutated.u_drain_collect.collect_data);

    for (int lane = 0; lane < LANES; lane++)
      assert (u_spine_original.u_prefix_sum.count[lane] == u_spine_mutated.u_prefix_sum.count[lane]);
    assert (u_spine_original.u_prefix_sum.base == u_spine_mutated.u_prefix_sum.base);
    for (int i = 0; i < 4; i++)
      assert (u_spine_original.u_prefix_sum.start[i] == u_spine_mutated.u_prefix_sum.start[i]);
    for (int i = 0; i < 8; i++)
      assert (u_spine_original.u_prefix_sum.record_end[i] == u_spine_mutated.u_prefix_sum.record_end[i]);
    assert (u_spine_original.u_prefix_sum.offset_group == u_spine_mutated.u_prefix_sum.offset_group);

    assert (u_spine_original.u_list_out.skid_count == u_spine_mutated.u_list_out.skid_count);
    assert (u_spine_original.u_list_out.read_entry == u_spine_mutated.u_list_out.read_entry);
    assert (u_spine_original.u_list_out.write_entry == u_spine_mutated.u_list_out.write_entry);
    for (int i = 0; i < 2; i++) begin
      assert (u_spine_original.u_list_out.entry_data[i] == u_spine_mutated.u_list_out.entry_data[i]);
      assert (u_spine_original.u_list_out.entry_last[i] == u_spine_mutated.u_list_out.entry_last[i]);
    end
  end
