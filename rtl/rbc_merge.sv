module rbc_merge (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        beat_valid,
  input  logic        beat_timeout,
  input  logic [5:0]  beat_tag,
  input  logic [4:0]  beat_offset,
  input  logic [2:0]  beat_length,
  input  logic [5:0]  beat_request_length,
  input  logic        beat_status_error,

  input  logic        issue_valid,
  input  logic [11:0] issue_data,
  output logic        issue_pop,

  input  logic        timeout_enable,
  input  logic [19:0] timeout_epoch,
  input  logic        timeout_room,

  output logic        cov_ren,
  output logic [5:0]  cov_raddr,
  input  logic [63:0] cov_rdata,
  output logic        cov_wen,
  output logic [5:0]  cov_waddr,
  output logic [63:0] cov_wdata,
  output logic [63:0] cov_wmask,

  output logic [31:0] write_mask,
  output logic [5:0]  write_tag,

  output logic        done_push,
  output logic [15:0] done_data,

  output logic        timeout_valid,
  output logic [5:0]  timeout_tag,
  output logic        credit_hold
);

  localparam logic [1:0] KIND_COMPLETE = 2'd0;
  localparam logic [1:0] KIND_TIMEOUT = 2'd1;
  localparam logic [1:0] KIND_UNEXPECTED = 2'd2;

  // tag state
  logic [63:0] outstanding;
  logic [63:0] fresh;
  logic [63:0] quarantined;
  logic [5:0]  expected_length [64];
  logic [1:0]  age [64];

  // L1
  logic        slot_valid;
  logic [5:0]  slot_tag;
  logic [5:0]  slot_length;
  logic [5:0]  beat_end;
  logic [31:0] beat_span;
  logic        match_next;
  logic        match_written_cover;
  logic        match_written_retire;

  // L2
  logic        l2_valid;
  logic        l2_timeout;
  logic [5:0]  l2_tag;
  logic        l2_outstanding;
  logic        l2_quarantined;
  logic        l2_fresh;
  logic [31:0] l2_span;
  logic [5:0]  l2_length;
  logic [5:0]  l2_end;
  logic [5:0]  l2_request_length;
  logic [31:0] length_limit;
  logic [31:0] l2_mask;
  logic        overrun;
  logic        length_mismatch;
  logic        l2_status_error;
  logic        l2_match_next;
  logic        l2_match_written_cover;
  logic        l2_match_written_retire;
  logic        live;
  logic [35:0] old_row;
  logic [31:0] new_cover;
  logic [3:0]  new_flags;
  logic        overlap;
  logic        complete;
  logic        expected_beat;
  logic        stray_beat;
  logic        beat_retire;
  logic        first_timeout;
  logic        second_timeout;

  // L3
  logic        l3_cover_write;
  logic        l3_retire;
  logic        l3_push;
  logic        l3_quarantine_set;
  logic        l3_quarantine_clear;
  logic [5:0]  l3_tag;
  logic [1:0]  l3_kind;
  logic [35:0] l3_row;
  logic [35:0] written_row;

  // epoch
  logic [19:0] epoch_count;
  logic [19:0] epoch_reload;
  logic        epoch_end;
  logic        tick;
  logic [63:0] expired;
  logic [63:0] after_taken;
  logic [63:0] expired_after;
  logic [5:0]  expired_first;
  logic [5:0]  expired_after_first;
  logic [5:0]  expired_next;
  logic        timeout_due;
  logic        offer_l0;

  // issue notices
  logic [5:0]  issue_tag;
  logic [5:0]  issue_length;

  assign issue_pop = issue_valid;
  assign issue_tag = issue_data[5:0];
  assign issue_length = issue_data[11:6];

  // L1 slot: a beat or a timeout event
  assign slot_valid = beat_valid | beat_timeout;
  assign slot_tag = beat_tag;
  assign slot_length = expected_length[slot_tag];

  assign beat_end = 6'(beat_offset) + 6'(beat_length) + 6'd1;

  always_comb begin
    for (int dw = 0; dw < 32; dw++) begin
      beat_span[dw] = (5'(dw) >= beat_offset) & (6'(dw) < beat_end);
    end
  end

  // matches with the two older beats, registered for L2
  assign match_next = l2_valid & (l2_tag == slot_tag);
  assign match_written_cover = l3_cover_write & (l3_tag == slot_tag);
  assign match_written_retire = l3_retire & (l3_tag == slot_tag);

  // a row written at this edge comes from the bypass, so it is not read
  assign cov_ren = slot_valid & ~match_written_cover;
  assign cov_raddr = slot_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_timeout <= beat_timeout;
    l2_tag <= slot_tag;
    l2_outstanding <= outstanding[slot_tag];
    l2_quarantined <= quarantined[slot_tag];
    l2_fresh <= fresh[slot_tag];
    l2_span <= beat_span & {32{~beat_status_error}};
    l2_length <= slot_length;
    l2_end <= beat_end;
    l2_request_length <= beat_request_length;
    l2_status_error <= beat_status_error;
    l2_match_next <= match_next;
    l2_match_written_cover <= match_written_cover;
    l2_match_written_retire <= match_written_retire;
  end

  // L2 merge: the length checks run beside the macro read
  always_comb begin
    for (int dw = 0; dw < 32; dw++) begin
      length_limit[dw] = (6'(dw) < l2_length);
    end
  end

  assign l2_mask = l2_span & length_limit;
  assign overrun = ~l2_status_error & (l2_end > l2_length);
  assign length_mismatch = ~l2_status_error & (l2_request_length != l2_length);

  assign live = l2_outstanding & ~((l2_match_next & l3_retire) | l2_match_written_retire);

  always_comb begin
    if (l2_match_next && l3_cover_write) begin
      old_row = l3_row;
    end else if (l2_match_written_cover) begin
      old_row = written_row;
    end else if (l2_fresh) begin
      old_row = '0;
    end else begin
      old_row = cov_rdata[35:0];
    end
  end

  assign new_cover = old_row[31:0] | l2_mask;
  assign overlap = |(old_row[31:0] & l2_mask);
  assign new_flags = old_row[35:32] | {overlap, overrun, l2_status_error, length_mismatch};
  assign complete = &(new_cover | ~length_limit);

  assign expected_beat = l2_valid & ~l2_timeout & live;
  assign stray_beat = l2_valid & ~l2_timeout & ~live;
  assign beat_retire = expected_beat & (complete | l2_status_error);
  assign first_timeout = l2_valid & l2_timeout & live;
  assign second_timeout = l2_valid & l2_timeout & ~l2_outstanding & l2_quarantined;

  assign write_mask = l2_mask & {32{expected_beat}};
  assign write_tag = l2_tag;

  // L3 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l3_cover_write <= 1'b0;
      l3_retire <= 1'b0;
      l3_push <= 1'b0;
      l3_quarantine_set <= 1'b0;
      l3_quarantine_clear <= 1'b0;
    end else begin
      l3_cover_write <= expected_beat;
      l3_retire <= beat_retire | first_timeout;
      l3_push <= stray_beat | beat_retire | second_timeout;
      l3_quarantine_set <= first_timeout;
      l3_quarantine_clear <= second_timeout;
    end
  end

  always_ff @(posedge clk) begin
    l3_tag <= l2_tag;
    l3_row <= {new_flags, new_cover};
    if (stray_beat) begin
      l3_kind <= KIND_UNEXPECTED;
    end else if (second_timeout) begin
      l3_kind <= KIND_TIMEOUT;
    end else begin
      l3_kind <= KIND_COMPLETE;
    end
    written_row <= l3_row;
  end

  // L3 writes and done event
  assign cov_wen = l3_cover_write;
  assign cov_waddr = l3_tag;
  assign cov_wdata = {28'd0, l3_row};
  assign cov_wmask = {28'd0, {36{1'b1}}};

  assign done_push = l3_push;
  assign done_data = {l3_kind, l3_row[35:32] & {4{l3_kind == KIND_COMPLETE}}, 4'd0, l3_tag};

  // tag state update: an issue notice takes precedence over the pipeline
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 64; tag++) begin
      if (!reset_n) begin
        outstanding[tag] <= 1'b0;
        quarantined[tag] <= 1'b0;
      end else if (issue_valid && issue_tag == 6'(tag)) begin
        outstanding[tag] <= 1'b1;
        quarantined[tag] <= 1'b0;
      end else if (l3_tag == 6'(tag)) begin
        if (l3_retire) begin
          outstanding[tag] <= 1'b0;
        end
        if (l3_quarantine_set) begin
          quarantined[tag] <= 1'b1;
        end
        if (l3_quarantine_clear) begin
          quarantined[tag] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 64; tag++) begin
      if (issue_valid && issue_tag == 6'(tag)) begin
        fresh[tag] <= 1'b1;
        expected_length[tag] <= issue_length;
      end else if (l3_cover_write && l3_tag == 6'(tag)) begin
        fresh[tag] <= 1'b0;
      end
    end
  end

  // epoch ticks, counted down from the epoch length (at least 16)
  assign epoch_reload = (timeout_epoch[19:4] != '0) ? timeout_epoch : 20'd16;
  assign epoch_end = (epoch_count[19:1] == '0);
  assign tick = epoch_end & timeout_enable;

  always_ff @(posedge clk) begin
    if (!reset_n || epoch_end) begin
      epoch_count <= epoch_reload;
    end else begin
      epoch_count <= epoch_count - 20'd1;
    end
  end

  // ages restart on issue, on a taken timeout event and when a tag enters quarantine
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < 64; tag++) begin
      if ((issue_valid && issue_tag == 6'(tag)) || (beat_timeout && beat_tag == 6'(tag)) || (l3_quarantine_set && l3_tag == 6'(tag))) begin
        age[tag] <= 2'd0;
      end else if (tick && age[tag] != 2'd3) begin
        age[tag] <= age[tag] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int tag = 0; tag < 64; tag++) begin
      expired[tag] = (age[tag] == 2'd3) & (outstanding[tag] | quarantined[tag]);
    end
  end

  // Round robin: the search starts after the tag of the last event taken into L0, so a
  // tag that has expired is offered before any other tag is offered twice.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      after_taken <= '0;
    end else if (beat_timeout) begin
      for (int tag = 0; tag < 64; tag++) begin
        after_taken[tag] <= (6'(tag) > beat_tag);
      end
    end
  end

  assign expired_after = expired & after_taken;

  always_comb begin
    expired_first = '0;
    expired_after_first = '0;
    for (int tag = 63; tag >= 0; tag--) begin
      if (expired[tag]) begin
        expired_first = 6'(tag);
      end
      if (expired_after[tag]) begin
        expired_after_first = 6'(tag);
      end
    end
  end

  assign expired_next = (expired_after != '0) ? expired_after_first : expired_first;

  assign timeout_due = timeout_enable & (expired != '0);

  // An offer lasts one cycle and is not renewed while a taken event sits in L0,
  // because that tag's age is cleared only as the event leaves L0. An event is
  // offered only while the done queue has room for it beyond the credit reserve.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timeout_valid <= 1'b0;
    end else begin
      timeout_valid <= timeout_due & timeout_room & ~timeout_valid & ~beat_timeout;
    end
  end

  // Credits are held from the cycle after a beat takes the slot of an offered event until
  // an event enters L0, or until no event is due. While the credits are held, the link layer
  // can send only the beats of the credits in hand, so an offered slot comes empty.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_l0 <= 1'b0;
      credit_hold <= 1'b0;
    end else begin
      offer_l0 <= timeout_valid;
      credit_hold <= timeout_due & ~beat_timeout & (credit_hold | (beat_valid & offer_l0));
    end
  end

  always_ff @(posedge clk) begin
    timeout_tag <= expired_next;
  end

endmodule
