module aitne_xts (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_media,
  input  wire         rst_media_n,

  input  wire         ingress_valid,
  output wire         ingress_ready,
  input  wire [255:0] ingress_data,
  input  wire         ingress_first,
  input  wire         ingress_last,

  output wire         egress_valid,
  input  wire         egress_ready,
  output wire [127:0] egress_data,
  output wire [5:0]   egress_tag,
  output wire         egress_first,
  output wire         egress_last,
  output wire         egress_sector_first,
  output wire         egress_sector_last,

  output wire         status_valid,
  input  wire         status_ready,
  output wire [47:0]  status_data,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // resets
  wire reset_clear_n = rst_core_n & rst_media_n;
  wire core_rst_n;
  wire media_rst_n;
  wire media_ready;

  xts_reset_sync u_core_reset (
    .clk     (clk_core),
    .clear_n (reset_clear_n),
    .rst_n   (core_rst_n)
  );

  xts_reset_sync u_media_reset (
    .clk     (clk_media),
    .clear_n (reset_clear_n),
    .rst_n   (media_rst_n)
  );

  xts_sync_cell u_media_ready_sync (
    .clk (clk_core),
    .d   (media_rst_n),
    .q   (media_ready)
  );

  // parser to staging and guard checker
  wire         parsed_valid;
  wire         parsed_ready;
  wire [255:0] parsed_data;
  wire         staging_empty;
  wire         guard_beat_valid;
  wire         guard_beat_half;
  wire         guard_beat_start;
  wire         guard_beat_resume;
  wire [15:0]  guard_start_crc;
  wire         mark_valid;
  wire         mark_sector;
  wire         mark_command;
  wire         mark_truncated;
  wire [15:0]  mark_guard;
  wire [15:0]  mark_app_tag;
  wire [31:0]  mark_pi_reftag;
  wire [31:0]  mark_expected_reftag;
  wire [7:0]   mark_block_index;
  wire         record_valid;
  wire         record_sector;
  wire         record_command;
  wire         record_truncated;
  wire         record_guard_ok;
  wire         record_reftag_ok;
  wire [15:0]  record_app_tag;
  wire [15:0]  record_crc;
  wire [7:0]   record_block_index;
  wire [31:0]  record_reftag;
  wire         guard_busy;

  // end records
  wire         end_valid;
  wire         end_ready;
  wire         end_sector;
  wire         end_next_mid;
  wire         end_command;
  wire         end_truncated;
  wire         end_guard_ok;
  wire         end_reftag_ok;
  wire [15:0]  end_app_tag;
  wire [15:0]  end_crc;
  wire [7:0]   end_block_index;
  wire [31:0]  end_reftag;

  // command queue
  wire         cmd_push0_valid;
  wire [111:0] cmd_push0_data;
  wire         cmd_push1_valid;
  wire [111:0] cmd_push1_data;
  wire [3:0]   cmd_count;
  wire         cmd_valid;
  wire         cmd_ready;
  wire [111:0] cmd_entry;

  // namespace table
  wire [3:0]   ns_read_index;
  wire [4:0]   ns_read_key_slot;
  wire [31:0]  ns_read_offset;
  wire         ns_write;
  wire [3:0]   ns_write_index;
  wire [4:0]   ns_write_key_slot;
  wire [31:0]  ns_write_offset;

  // context store
  wire         ctx_read;
  wire [5:0]   ctx_read_tag;
  wire         ctx_valid;
  wire [127:0] ctx_tweak;
  wire [7:0]   ctx_block_index;
  wire [15:0]  ctx_crc;
  wire [31:0]  ctx_reftag;
  wire [4:0]   ctx_key_slot;
  wire [7:0]   ctx_generation;
  wire [31:0]  ctx_drive_lba;
  wire [3:0]   ctx_code;
  wire         park_write;
  wire [5:0]   park_tag;
  wire [127:0] park_tweak;
  wire [7:0]   park_block_index;
  wire [15:0]  park_crc;
  wire [31:0]  park_reftag;
  wire [4:0]   park_key_slot;
  wire [7:0]   park_generation;
  wire [31:0]  park_drive_lba;
  wire [3:0]   park_code;
  wire         parked_set;
  wire         parked_clear;
  wire [5:0]   parked_tag;
  wire [63:0]  parked;

  // block stream
  wire         blk_valid;
  wire         blk_ready;
  wire [255:0] blk_data;
  wire         inject_idle;

  // tweak unit
  wire         tweak_restore;
  wire         tweak_step;
  wire         tweak_use_next;
  wire         tweak_drop;
  wire [127:0] tweak;
  wire [127:0] running_tweak;
  wire         tweak_next_valid;

  // ring
  wire         slot_free;
  wire         pick;
  wire [4:0]   pick_key_slot;
  wire         pick_schedule;
  wire [127:0] load_block;
  wire [127:0] load_tweak;
  wire [5:0]   load_tag;
  wire         load_part_first;
  wire         load_part_last;
  wire         load_sector_first;
  wire         exit_valid;
  wire         exit_schedule;
  wire [127:0] exit_state;
  wire [127:0] exit_tweak;
  wire [5:0]   exit_tag;
  wire         exit_part_first;
  wire         exit_part_last;
  wire         exit_sector_first;
  wire         key_write;
  wire [2:0]   key_write_stage;
  wire [7:0]   key_write_address;
  wire [127:0] key_write_data;
  wire         ring_empty;

  // egress records and credits
  wire         egress_record_push;
  wire         egress_record_room;
  wire         egress_record_status_only;
  wire         egress_record_sector_end;
  wire [5:0]   egress_record_tag;
  wire [3:0]   egress_record_code;
  wire [15:0]  egress_record_app_tag;
  wire [31:0]  egress_record_drive_lba;
  wire [5:0]   fifo_read_count;
  wire         status_pop;

  // egress fifo and status
  wire         fifo_write;
  wire [127:0] fifo_data;
  wire [5:0]   fifo_tag;
  wire         fifo_first;
  wire         fifo_last;
  wire         fifo_sector_first;
  wire         fifo_sector_last;
  wire         status_push;
  wire [5:0]   status_tag;
  wire [3:0]   status_code;
  wire [31:0]  status_lba;
  wire [11:0]  status_position;

  xts_ingress_parser u_parser (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .accept_enable        (media_ready),
    .ingress_valid        (ingress_valid),
    .ingress_ready        (ingress_ready),
    .ingress_data         (ingress_data),
    .ingress_first        (ingress_first),
    .ingress_last         (ingress_last),
    .out_valid            (parsed_valid),
    .out_ready            (parsed_ready),
    .out_data             (parsed_data),
    .staging_empty        (staging_empty),
    .guard_beat_valid     (guard_beat_valid),
    .guard_beat_half      (guard_beat_half),
    .guard_beat_start     (guard_beat_start),
    .guard_beat_resume    (guard_beat_resume),
    .guard_start_crc      (guard_start_crc),
    .mark_valid           (mark_valid),
    .mark_sector          (mark_sector),
    .mark_command         (mark_command),
    .mark_truncated       (mark_truncated),
    .mark_guard           (mark_guard),
    .mark_app_tag         (mark_app_tag),
    .mark_pi_reftag       (mark_pi_reftag),
    .mark_expected_reftag (mark_expected_reftag),
    .mark_block_index     (mark_block_index),
    .record_valid         (record_valid),
    .record_sector        (record_sector),
    .record_command       (record_command),
    .record_truncated     (record_truncated),
    .record_guard_ok      (record_guard_ok),
    .record_reftag_ok     (record_reftag_ok),
    .record_app_tag       (record_app_tag),
    .record_crc           (record_crc),
    .record_block_index   (record_block_index),
    .record_reftag        (record_reftag),
    .guard_busy           (guard_busy),
    .end_valid            (end_valid),
    .end_ready            (end_ready),
    .end_sector           (end_sector),
    .end_next_mid         (end_next_mid),
    .end_command          (end_command),
    .end_truncated        (end_truncated),
    .end_guard_ok         (end_guard_ok),
    .end_reftag_ok        (end_reftag_ok),
    .end_app_tag          (end_app_tag),
    .end_crc              (end_crc),
    .end_block_index      (end_block_index),
    .end_reftag           (end_reftag),
    .cmd_push0_valid      (cmd_push0_valid),
    .cmd_push0_data       (cmd_push0_data),
    .cmd_push1_valid      (cmd_push1_valid),
    .cmd_push1_data       (cmd_push1_data),
    .cmd_count            (cmd_count),
    .ns_read_index        (ns_read_index),
    .ns_read_key_slot     (ns_read_key_slot),
    .ns_read_offset       (ns_read_offset),
    .ns_write             (ns_write),
    .ns_write_index       (ns_write_index),
    .ns_write_key_slot    (ns_write_key_slot),
    .ns_write_offset      (ns_write_offset),
    .ctx_read             (ctx_read),
    .ctx_read_tag         (ctx_read_tag),
    .ctx_valid            (ctx_valid),
    .ctx_block_index      (ctx_block_index),
    .ctx_crc              (ctx_crc),
    .ctx_reftag           (ctx_reftag),
    .parked_set           (parked_set),
    .parked_clear         (parked_clear),
    .parked_tag           (parked_tag),
    .parked               (parked),
    .inject_idle          (inject_idle)
  );

  xts_guard_checker u_guard (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .beat_valid           (guard_beat_valid),
    .beat_data            (parsed_data),
    .beat_half            (guard_beat_half),
    .beat_start           (guard_beat_start),
    .beat_resume          (guard_beat_resume),
    .start_crc            (guard_start_crc),
    .mark_valid           (mark_valid),
    .mark_sector          (mark_sector),
    .mark_command         (mark_command),
    .mark_truncated       (mark_truncated),
    .mark_guard           (mark_guard),
    .mark_app_tag         (mark_app_tag),
    .mark_pi_reftag       (mark_pi_reftag),
    .mark_expected_reftag (mark_expected_reftag),
    .mark_block_index     (mark_block_index),
    .record_valid         (record_valid),
    .record_sector        (record_sector),
    .record_command       (record_command),
    .record_truncated     (record_truncated),
    .record_guard_ok      (record_guard_ok),
    .record_reftag_ok     (record_reftag_ok),
    .record_app_tag       (record_app_tag),
    .record_crc           (record_crc),
    .record_block_index   (record_block_index),
    .record_reftag        (record_reftag),
    .busy                 (guard_busy)
  );

  xts_namespace_table u_nstable (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write          (ns_write),
    .write_index    (ns_write_index),
    .write_key_slot (ns_write_key_slot),
    .write_offset   (ns_write_offset),
    .read_index     (ns_read_index),
    .read_key_slot  (ns_read_key_slot),
    .read_offset    (ns_read_offset)
  );

  xts_command_queue u_cmdq (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push0_valid (cmd_push0_valid),
    .push0_data  (cmd_push0_data),
    .push1_valid (cmd_push1_valid),
    .push1_data  (cmd_push1_data),
    .pop_valid   (cmd_valid),
    .pop_ready   (cmd_ready),
    .pop_data    (cmd_entry),
    .count       (cmd_count)
  );

  xts_staging_buffer u_staging (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (parsed_valid),
    .in_ready  (parsed_ready),
    .in_data   (parsed_data),
    .blk_valid (blk_valid),
    .blk_ready (blk_ready),
    .blk_data  (blk_data),
    .empty     (staging_empty)
  );

  xts_context_store u_context (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ctx_read         (ctx_read),
    .ctx_read_tag     (ctx_read_tag),
    .ctx_valid        (ctx_valid),
    .ctx_tweak        (ctx_tweak),
    .ctx_block_index  (ctx_block_index),
    .ctx_crc          (ctx_crc),
    .ctx_reftag       (ctx_reftag),
    .ctx_key_slot     (ctx_key_slot),
    .ctx_generation   (ctx_generation),
    .ctx_drive_lba    (ctx_drive_lba),
    .ctx_code         (ctx_code),
    .park_write       (park_write),
    .park_tag         (park_tag),
    .park_tweak       (park_tweak),
    .park_block_index (park_block_index),
    .park_crc         (park_crc),
    .park_reftag      (park_reftag),
    .park_key_slot    (park_key_slot),
    .park_generation  (park_generation),
    .park_drive_lba   (park_drive_lba),
    .park_code        (park_code),
    .parked_set       (parked_set),
    .parked_clear     (parked_clear),
    .parked_tag       (parked_tag),
    .parked           (parked)
  );

  xts_tweak_unit u_tweak (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .restore       (tweak_restore),
    .restore_tweak (ctx_tweak),
    .step          (tweak_step),
    .use_next      (tweak_use_next),
    .drop_next     (tweak_drop),
    .exit_valid    (exit_valid),
    .exit_schedule (exit_schedule),
    .exit_state    (exit_state),
    .tweak         (tweak),
    .running_tweak (running_tweak),
    .next_valid    (tweak_next_valid)
  );

  xts_ring_injector u_injector (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_kind           (cmd_entry[1:0]),
    .cmd_tag            (cmd_entry[7:2]),
    .cmd_continuation   (cmd_entry[8]),
    .cmd_key_slot       (cmd_entry[13:9]),
    .cmd_schedule       (cmd_entry[14]),
    .cmd_drive_lba      (cmd_entry[46:15]),
    .cmd_length         (cmd_entry[102:79]),
    .cmd_key_ok         (cmd_entry[103]),
    .cmd_beats          (cmd_entry[107:104]),
    .cmd_code           (cmd_entry[111:108]),
    .blk_valid          (blk_valid),
    .blk_ready          (blk_ready),
    .blk_data           (blk_data),
    .end_valid          (end_valid),
    .end_ready          (end_ready),
    .end_sector         (end_sector),
    .end_next_mid       (end_next_mid),
    .end_command        (end_command),
    .end_truncated      (end_truncated),
    .end_guard_ok       (end_guard_ok),
    .end_reftag_ok      (end_reftag_ok),
    .end_app_tag        (end_app_tag),
    .end_crc            (end_crc),
    .end_block_index    (end_block_index),
    .end_reftag         (end_reftag),
    .ctx_valid          (ctx_valid),
    .ctx_block_index    (ctx_block_index),
    .ctx_key_slot       (ctx_key_slot),
    .ctx_generation     (ctx_generation),
    .ctx_drive_lba      (ctx_drive_lba),
    .ctx_code           (ctx_code),
    .park_write         (park_write),
    .park_tag           (park_tag),
    .park_tweak         (park_tweak),
    .park_block_index   (park_block_index),
    .park_crc           (park_crc),
    .park_reftag        (park_reftag),
    .park_key_slot      (park_key_slot),
    .park_generation    (park_generation),
    .park_drive_lba     (park_drive_lba),
    .park_code          (park_code),
    .tweak_restore      (tweak_restore),
    .tweak_step         (tweak_step),
    .tweak_use_next     (tweak_use_next),
    .tweak_drop         (tweak_drop),
    .tweak              (tweak),
    .running_tweak      (running_tweak),
    .tweak_next_valid   (tweak_next_valid),
    .slot_free          (slot_free),
    .pick               (pick),
    .pick_key_slot      (pick_key_slot),
    .pick_schedule      (pick_schedule),
    .load_block         (load_block),
    .load_tweak         (load_tweak),
    .load_tag           (load_tag),
    .load_part_first    (load_part_first),
    .load_part_last     (load_part_last),
    .load_sector_first  (load_sector_first),
    .key_write          (key_write),
    .key_write_stage    (key_write_stage),
    .key_write_address  (key_write_address),
    .key_write_data     (key_write_data),
    .ring_empty         (ring_empty),
    .record_push        (egress_record_push),
    .record_room        (egress_record_room),
    .record_status_only (egress_record_status_only),
    .record_sector_end  (egress_record_sector_end),
    .record_tag         (egress_record_tag),
    .record_code        (egress_record_code),
    .record_app_tag     (egress_record_app_tag),
    .record_drive_lba   (egress_record_drive_lba),
    .fifo_read_count    (fifo_read_count),
    .status_pop         (status_pop),
    .inject_idle        (inject_idle)
  );

  xts_round_ring u_ring (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .slot_free         (slot_free),
    .pick              (pick),
    .pick_key_slot     (pick_key_slot),
    .pick_schedule     (pick_schedule),
    .load_block        (load_block),
    .load_tweak        (load_tweak),
    .load_tag          (load_tag),
    .load_part_first   (load_part_first),
    .load_part_last    (load_part_last),
    .load_sector_first (load_sector_first),
    .exit_valid        (exit_valid),
    .exit_schedule     (exit_schedule),
    .exit_state        (exit_state),
    .exit_tweak        (exit_tweak),
    .exit_tag          (exit_tag),
    .exit_part_first   (exit_part_first),
    .exit_part_last    (exit_part_last),
    .exit_sector_first (exit_sector_first),
    .key_write         (key_write),
    .key_write_stage   (key_write_stage),
    .key_write_address (key_write_address),
    .key_write_data    (key_write_data),
    .ring_empty        (ring_empty)
  );

  xts_egress_assembler u_egress (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .exit_valid         (exit_valid),
    .exit_schedule      (exit_schedule),
    .exit_state         (exit_state),
    .exit_tweak         (exit_tweak),
    .exit_tag           (exit_tag),
    .exit_part_first    (exit_part_first),
    .exit_part_last     (exit_part_last),
    .exit_sector_first  (exit_sector_first),
    .record_push        (egress_record_push),
    .record_room        (egress_record_room),
    .record_status_only (egress_record_status_only),
    .record_sector_end  (egress_record_sector_end),
    .record_tag         (egress_record_tag),
    .record_code        (egress_record_code),
    .record_app_tag     (egress_record_app_tag),
    .record_drive_lba   (egress_record_drive_lba),
    .fifo_write         (fifo_write),
    .fifo_data          (fifo_data),
    .fifo_tag           (fifo_tag),
    .fifo_first         (fifo_first),
    .fifo_last          (fifo_last),
    .fifo_sector_first  (fifo_sector_first),
    .fifo_sector_last   (fifo_sector_last),
    .status_push        (status_push),
    .status_tag         (status_tag),
    .status_code        (status_code),
    .status_lba         (status_lba),
    .status_position    (status_position)
  );

  xts_egress_fifo u_fifo (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .write               (fifo_write),
    .write_data          (fifo_data),
    .write_tag           (fifo_tag),
    .write_first         (fifo_first),
    .write_last          (fifo_last),
    .write_sector_first  (fifo_sector_first),
    .write_sector_last   (fifo_sector_last),
    .read_count          (fifo_read_count),
    .clk_media           (clk_media),
    .media_rst_n         (media_rst_n),
    .egress_valid        (egress_valid),
    .egress_ready        (egress_ready),
    .egress_data         (egress_data),
    .egress_tag          (egress_tag),
    .egress_first        (egress_first),
    .egress_last         (egress_last),
    .egress_sector_first (egress_sector_first),
    .egress_sector_last  (egress_sector_last)
  );

  xts_status_unit u_status (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .push          (status_push),
    .push_tag      (status_tag),
    .push_code     (status_code),
    .push_lba      (status_lba),
    .push_position (status_position),
    .read_count    (fifo_read_count),
    .status_valid  (status_valid),
    .status_ready  (status_ready),
    .status_data   (status_data),
    .pop           (status_pop)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

endmodule
