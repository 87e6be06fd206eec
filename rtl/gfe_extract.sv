// Extraction of the client frames from the delineated GFP payload.
module gfe_extract (
  input  logic         clk,
  input  logic         rst,
  input  logic         dl_valid,
  input  logic [255:0] dl_data,
  input  logic [31:0]  dl_payload,
  input  logic [31:0]  dl_start,
  input  logic [31:0]  dl_end,
  input  logic         dl_abort,
  input  logic         dl_sync_entry,
  input  logic [31:0]  dl_entry_ahead,
  input  logic [13:0]  cfg_max_length,
  output logic         ex_valid,
  output logic [255:0] ex_data,
  output logic         ex_first,
  output logic         ex_hold,
  output logic         ex_end,
  output logic         ex_good,
  output logic [13:0]  ex_length,
  output logic [7:0]   ev_drop,
  output logic [7:0]   cmf_upi
);

  // PACKING
  logic         pack_valid;
  logic [255:0] pack_data;
  logic [5:0]   pack_count;
  logic [31:0]  pack_start;
  logic [31:0]  pack_end;
  logic         pack_abort;
  logic         pack_sync_entry;
  logic [31:0]  pack_ahead;

  gfe_extract_pack u_pack (
    .clk             (clk),
    .rst             (rst),
    .dl_valid        (dl_valid),
    .dl_data         (dl_data),
    .dl_payload      (dl_payload),
    .dl_start        (dl_start),
    .dl_end          (dl_end),
    .dl_abort        (dl_abort),
    .dl_sync_entry   (dl_sync_entry),
    .dl_entry_ahead  (dl_entry_ahead),
    .pack_valid      (pack_valid),
    .pack_data       (pack_data),
    .pack_count      (pack_count),
    .pack_start      (pack_start),
    .pack_end        (pack_end),
    .pack_abort      (pack_abort),
    .pack_sync_entry (pack_sync_entry),
    .pack_ahead      (pack_ahead)
  );

  // DESCRAMBLING AND TYPE HEADERS
  logic         word_valid;
  logic [255:0] word_data;
  logic [5:0]   word_count;
  logic [31:0]  word_start;
  logic [31:0]  word_end_from;
  logic [31:0]  word_end_near;
  logic [63:0]  word_class;
  logic         word_has_end;
  logic [4:0]   word_first_end;
  logic         word_tail_open;
  logic [4:0]   word_tail_start;
  logic         word_carry_header;
  logic [1:0]   word_carry_position;
  logic [7:0]   word_carry_upi;
  logic [7:0]   word_tail_upi;
  logic         word_abort;

  gfe_extract_decode u_decode (
    .clk                 (clk),
    .rst                 (rst),
    .pack_valid          (pack_valid),
    .pack_data           (pack_data),
    .pack_count          (pack_count),
    .pack_start          (pack_start),
    .pack_end            (pack_end),
    .pack_abort          (pack_abort),
    .pack_sync_entry     (pack_sync_entry),
    .pack_ahead          (pack_ahead),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_count          (word_count),
    .word_start          (word_start),
    .word_end_from       (word_end_from),
    .word_end_near       (word_end_near),
    .word_class          (word_class),
    .word_has_end        (word_has_end),
    .word_first_end      (word_first_end),
    .word_tail_open      (word_tail_open),
    .word_tail_start     (word_tail_start),
    .word_carry_header   (word_carry_header),
    .word_carry_position (word_carry_position),
    .word_carry_upi      (word_carry_upi),
    .word_tail_upi       (word_tail_upi),
    .word_abort          (word_abort)
  );

  // ALIGNMENT
  logic         push_a;
  logic [255:0] push_a_data;
  logic         push_a_word;
  logic         push_a_first;
  logic         push_a_hold;
  logic         push_a_end;
  logic         push_a_check;
  logic [5:0]   push_a_fill;
  logic         push_b;
  logic [255:0] push_b_data;
  logic [5:0]   push_b_fill;
  logic [13:0]  push_length;
  logic [2:0]   count_unknown;
  logic [2:0]   count_thec;
  logic [2:0]   count_cmf;
  logic [2:0]   count_runt;
  logic         count_oversize;
  logic         count_abort;
  logic [7:0]   cmf_upi_last;

  gfe_extract_align u_align (
    .clk                 (clk),
    .rst                 (rst),
    .cfg_max_length      (cfg_max_length),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_count          (word_count),
    .word_start          (word_start),
    .word_end_from       (word_end_from),
    .word_end_near       (word_end_near),
    .word_class          (word_class),
    .word_has_end        (word_has_end),
    .word_first_end      (word_first_end),
    .word_tail_open      (word_tail_open),
    .word_tail_start     (word_tail_start),
    .word_carry_header   (word_carry_header),
    .word_carry_position (word_carry_position),
    .word_carry_upi      (word_carry_upi),
    .word_tail_upi       (word_tail_upi),
    .word_abort          (word_abort),
    .push_a              (push_a),
    .push_a_data         (push_a_data),
    .push_a_word         (push_a_word),
    .push_a_first        (push_a_first),
    .push_a_hold         (push_a_hold),
    .push_a_end          (push_a_end),
    .push_a_check        (push_a_check),
    .push_a_fill         (push_a_fill),
    .push_b              (push_b),
    .push_b_data         (push_b_data),
    .push_b_fill         (push_b_fill),
    .push_length         (push_length),
    .count_unknown       (count_unknown),
    .count_thec          (count_thec),
    .count_cmf           (count_cmf),
    .count_runt          (count_runt),
    .count_oversize      (count_oversize),
    .count_abort         (count_abort),
    .cmf_upi_last        (cmf_upi_last)
  );

  // OUTPUT QUEUE AND FCS
  logic fcs_fail;
  logic overrun;

  gfe_extract_output u_output (
    .clk          (clk),
    .rst          (rst),
    .push_a       (push_a),
    .push_a_data  (push_a_data),
    .push_a_word  (push_a_word),
    .push_a_first (push_a_first),
    .push_a_hold  (push_a_hold),
    .push_a_end   (push_a_end),
    .push_a_check (push_a_check),
    .push_a_fill  (push_a_fill),
    .push_b       (push_b),
    .push_b_data  (push_b_data),
    .push_b_fill  (push_b_fill),
    .push_length  (push_length),
    .ex_valid     (ex_valid),
    .ex_data      (ex_data),
    .ex_first     (ex_first),
    .ex_hold      (ex_hold),
    .ex_end       (ex_end),
    .ex_good      (ex_good),
    .ex_length    (ex_length),
    .fcs_fail     (fcs_fail),
    .overrun      (overrun)
  );

  // DROP EVENTS
  gfe_extract_events u_events (
    .clk            (clk),
    .rst            (rst),
    .fcs_fail       (fcs_fail),
    .count_runt     (count_runt),
    .count_oversize (count_oversize),
    .count_thec     (count_thec),
    .count_unknown  (count_unknown),
    .count_abort    (count_abort),
    .count_cmf      (count_cmf),
    .overrun        (overrun),
    .cmf_upi_last   (cmf_upi_last),
    .ev_drop        (ev_drop),
    .cmf_upi        (cmf_upi)
  );

endmodule
