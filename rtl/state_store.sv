module state_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         halt,
  input  logic         st_valid,
  input  logic [127:0] st_data,
  input  logic         st_sof,
  output logic         st_ready,
  output logic         state_lo_0_mem_enable,
  output logic         state_lo_0_write_enable,
  output logic         state_lo_0_read_enable,
  output logic [8:0]   state_lo_0_address,
  output logic [63:0]  state_lo_0_write_data,
  input  logic [63:0]  state_lo_0_read_data,
  output logic         state_lo_1_mem_enable,
  output logic         state_lo_1_write_enable,
  output logic         state_lo_1_read_enable,
  output logic [8:0]   state_lo_1_address,
  output logic [63:0]  state_lo_1_write_data,
  input  logic [63:0]  state_lo_1_read_data,
  output logic         state_lo_2_mem_enable,
  output logic         state_lo_2_write_enable,
  output logic         state_lo_2_read_enable,
  output logic [8:0]   state_lo_2_address,
  output logic [63:0]  state_lo_2_write_data,
  input  logic [63:0]  state_lo_2_read_data,
  output logic         state_hi_0_mem_enable,
  output logic         state_hi_0_write_enable,
  output logic         state_hi_0_read_enable,
  output logic [8:0]   state_hi_0_address,
  output logic [63:0]  state_hi_0_write_data,
  input  logic [63:0]  state_hi_0_read_data,
  output logic         state_hi_1_mem_enable,
  output logic         state_hi_1_write_enable,
  output logic         state_hi_1_read_enable,
  output logic [8:0]   state_hi_1_address,
  output logic [63:0]  state_hi_1_write_data,
  input  logic [63:0]  state_hi_1_read_data,
  output logic         state_hi_2_mem_enable,
  output logic         state_hi_2_write_enable,
  output logic         state_hi_2_read_enable,
  output logic [8:0]   state_hi_2_address,
  output logic [63:0]  state_hi_2_write_data,
  input  logic [63:0]  state_hi_2_read_data,
  output logic         flag_underflow,
  output logic         flag_misaligned,
  input  logic         record_take,
  input  logic         record_first,
  output logic         head_first_ok,
  output logic         head_next_ok,
  output logic [116:0] head_record
);

  // Five entries cover the four clocks from a read decision to its landing,
  // so the head stays present while pixels take one record a clock.
  localparam int DEPTH = 5;
  localparam logic [10:0] READY_LIMIT = 11'd1534;

  logic         hunt;
  logic         realign;
  logic [10:0]  kept_count;
  logic [10:0]  taken_count;
  logic [4:0]   drop;
  logic [21:0]  skip_owed;
  logic [21:0]  skip_paid;
  logic         kept_late;
  logic         taken_late;
  logic         owed_late;
  logic         paid_late;
  logic [1:0]   write_bank;
  logic [8:0]   write_word;
  logic [1:0]   read_bank;
  logic [8:0]   read_word;
  logic [10:0]  readable;
  logic [2:0]   reserved;
  logic [2:0]   occupancy;
  logic [2:0]   head_slot;
  logic [2:0]   land_slot;
  logic [2:0]   pending;
  logic [2:0][117:0] staging;
  logic [2:0][8:0] staging_word;
  logic [2:0]   fetch_valid;
  logic [2:0][1:0] fetch_bank;
  logic [DEPTH-1:0][117:0] lookahead;
  logic [2:0]   port_mem_enable;
  logic [2:0]   port_write_enable;
  logic [2:0]   port_read_enable;
  logic [2:0][8:0] port_address;

  // head of the lookahead buffer
  logic [117:0] head;
  logic         head_present;
  logic         head_live;
  logic         head_sof;
  logic         head_bypass;
  logic [127:0] land_word;

  // An empty buffer hands the landing word straight to the head, so a record
  // accepted five clocks ahead of its pixel is taken. The word is still
  // written to the buffer and the head slot moves past it if it is taken.
  assign head_bypass = occupancy == 3'd0;
  assign head = head_bypass ? {land_word[127], land_word[116:0]} : lookahead[head_slot];
  assign head_sof = head[117];
  assign head_present = ~head_bypass | fetch_valid[2];
  assign head_live = head_present & (drop == 5'd0);
  assign head_first_ok = head_live & head_sof;
  assign head_next_ok = head_live & ~head_sof & ~realign;
  assign head_record = head[116:0];

  // consumption by a pixel
  logic pop_pixel;
  logic pop_drop;
  logic pop;
  logic mismatch;
  logic underflow;
  logic take_first;

  assign take_first = record_take & record_first & head_first_ok;
  assign pop_pixel = record_take & (record_first ? head_first_ok : head_next_ok);
  assign mismatch = record_take & head_live & (record_first ? ~head_sof : (head_sof & ~realign));
  assign underflow = record_take & ~head_live & ~realign;
  assign pop_drop = head_present & (drop != 5'd0);
  assign pop = pop_pixel | pop_drop;

  // arrivals
  logic accept;
  logic skipping;
  logic keep;
  logic survive;
  logic discard_skip;
  logic in_flight;
  logic designate;
  logic skip_up;

  assign accept = st_valid & st_ready;
  assign skipping = (skip_owed + 22'(owed_late)) != (skip_paid + 22'(paid_late));
  assign keep = accept & (hunt ? st_sof : ~skipping);
  assign discard_skip = accept & ~hunt & skipping;
  assign survive = keep & ~halt & (~mismatch | st_sof);

  // A pixel that finds no live head while its record is already inside the
  // store marks that record for dropping at the head, so later pixels keep
  // their own records. Only with nothing inside does the skip count rise.
  // Counts are pairs of rising counters whose enables arrive late from the
  // ports. Each enable is registered and added a clock later, and readers
  // add the pending bit back in, so no carry chain follows a port.
  logic [10:0] stored;

  assign stored = kept_count + 11'(kept_late) - taken_count - 11'(taken_late);
  assign in_flight = (stored != 11'd0) | survive;
  assign designate = underflow & in_flight;
  assign skip_up = underflow & ~in_flight;

  // bank scheduling
  logic       read_issue;
  logic [2:0] read_select;
  logic [2:0] write_issue;
  logic [1:0] write_count;

  assign read_issue = ~halt & (readable != 11'd0) & (reserved < 3'(DEPTH));

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      read_select[b] = read_issue & (read_bank == 2'(b));
      write_issue[b] = ~halt & pending[b] & ~read_select[b];
    end
  end

  assign write_count = {1'b0, write_issue[0]} + {1'b0, write_issue[1]} + {1'b0, write_issue[2]};

  // staging registers, one record per bank
  logic [1:0] write_bank_next;
  logic [8:0] write_word_next;
  logic [1:0] read_bank_next;
  logic [8:0] read_word_next;

  assign write_bank_next = (write_bank == 2'd2) ? 2'd0 : write_bank + 2'd1;
  assign write_word_next = (write_bank == 2'd2) ? write_word + 9'd1 : write_word;
  assign read_bank_next = (read_bank == 2'd2) ? 2'd0 : read_bank + 2'd1;
  assign read_word_next = (read_bank == 2'd2) ? read_word + 9'd1 : read_word;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (keep & (write_bank == 2'(b))) begin
        staging[b] <= {st_sof, st_data[116:0]};
        staging_word[b] <= write_word;
      end
    end
  end

  // pointers and counts
  logic clear;

  assign clear = halt | mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
      write_word <= '0;
      read_bank <= '0;
      read_word <= '0;
      pending <= '0;
      readable <= '0;
    end else begin
      if (survive) begin
        write_bank <= write_bank_next;
        write_word <= write_word_next;
      end
      if (clear) begin
        read_bank <= write_bank;
        read_word <= write_word;
      end else if (read_issue) begin
        read_bank <= read_bank_next;
        read_word <= read_word_next;
      end
      for (int b = 0; b < 3; b++) begin
        pending[b] <= (survive & (write_bank == 2'(b))) | (pending[b] & ~write_issue[b] & ~clear);
      end
      if (clear) begin
        readable <= '0;
      end else begin
        readable <= readable + 11'(write_count) - 11'(read_issue);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt <= 1'b1;
      realign <= 1'b1;
      kept_count <= '0;
      taken_count <= '0;
      drop <= '0;
      skip_owed <= '0;
      skip_paid <= '0;
      kept_late <= 1'b0;
      taken_late <= 1'b0;
      owed_late <= 1'b0;
      paid_late <= 1'b0;
    end else if (clear) begin
      hunt <= ~survive;
      realign <= 1'b1;
      kept_count <= '0;
      taken_count <= '0;
      drop <= '0;
      skip_owed <= '0;
      skip_paid <= '0;
      kept_late <= survive;
      taken_late <= 1'b0;
      owed_late <= 1'b0;
      paid_late <= 1'b0;
    end else begin
      if (keep & st_sof) begin
        hunt <= 1'b0;
      end
      if (take_first) begin
        realign <= 1'b0;
      end
      kept_late <= survive;
      taken_late <= pop_pixel | designate;
      owed_late <= skip_up;
      paid_late <= discard_skip;
      kept_count <= kept_count + 11'(kept_late);
      taken_count <= taken_count + 11'(taken_late);
      skip_owed <= skip_owed + 22'(owed_late);
      skip_paid <= skip_paid + 22'(paid_late);
      if (designate & ~pop_drop) begin
        drop <= drop + 5'd1;
      end else if (~designate & pop_drop) begin
        drop <= drop - 5'd1;
      end
    end
  end

  // read pipeline: address flop, macro access, wrapper register, landing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0] & ~{2{clear}}, read_issue & ~clear};
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank[0] <= read_bank;
    fetch_bank[1] <= fetch_bank[0];
    fetch_bank[2] <= fetch_bank[1];
  end

  // lookahead buffer
  logic         land;

  assign land = fetch_valid[2] & ~clear;

  always_comb begin
    case (fetch_bank[2])
      2'd1: land_word = {state_hi_1_read_data, state_lo_1_read_data};
      2'd2: land_word = {state_hi_2_read_data, state_lo_2_read_data};
      default: land_word = {state_hi_0_read_data, state_lo_0_read_data};
    endcase
  end

  // A word that lands in the clock of a clear is written all the same: the
  // clear empties the buffer, so the slot is never read, and the write
  // enables stay off the path through the head and the mismatch check.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fetch_valid[2] & (land_slot == 3'(i))) begin
        lookahead[i] <= {land_word[127], land_word[116:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      reserved <= '0;
      head_slot <= '0;
      land_slot <= '0;
    end else if (clear) begin
      occupancy <= '0;
      reserved <= '0;
      head_slot <= '0;
      land_slot <= '0;
    end else begin
      occupancy <= occupancy + 3'(land) - 3'(pop);
      reserved <= reserved + 3'(read_issue) - 3'(pop);
      if (pop) begin
        head_slot <= (head_slot == 3'(DEPTH - 1)) ? 3'd0 : head_slot + 3'd1;
      end
      if (land) begin
        land_slot <= (land_slot == 3'(DEPTH - 1)) ? 3'd0 : land_slot + 3'd1;
      end
    end
  end

  // memory ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_mem_enable <= '0;
      port_write_enable <= '0;
      port_read_enable <= '0;
    end else begin
      port_mem_enable <= read_select | write_issue;
      port_write_enable <= write_issue;
      port_read_enable <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (read_select[b]) begin
        port_address[b] <= read_word;
      end else if (write_issue[b]) begin
        port_address[b] <= staging_word[b];
      end
    end
  end

  assign state_lo_0_mem_enable = port_mem_enable[0];
  assign state_lo_0_write_enable = port_write_enable[0];
  assign state_lo_0_read_enable = port_read_enable[0];
  assign state_lo_0_address = port_address[0];
  assign state_lo_0_write_data = staging[0][63:0];
  assign state_hi_0_mem_enable = port_mem_enable[0];
  assign state_hi_0_write_enable = port_write_enable[0];
  assign state_hi_0_read_enable = port_read_enable[0];
  assign state_hi_0_address = port_address[0];
  assign state_hi_0_write_data = {staging[0][117], 10'd0, staging[0][116:64]};

  assign state_lo_1_mem_enable = port_mem_enable[1];
  assign state_lo_1_write_enable = port_write_enable[1];
  assign state_lo_1_read_enable = port_read_enable[1];
  assign state_lo_1_address = port_address[1];
  assign state_lo_1_write_data = staging[1][63:0];
  assign state_hi_1_mem_enable = port_mem_enable[1];
  assign state_hi_1_write_enable = port_write_enable[1];
  assign state_hi_1_read_enable = port_read_enable[1];
  assign state_hi_1_address = port_address[1];
  assign state_hi_1_write_data = {staging[1][117], 10'd0, staging[1][116:64]};

  assign state_lo_2_mem_enable = port_mem_enable[2];
  assign state_lo_2_write_enable = port_write_enable[2];
  assign state_lo_2_read_enable = port_read_enable[2];
  assign state_lo_2_address = port_address[2];
  assign state_lo_2_write_data = staging[2][63:0];
  assign state_hi_2_mem_enable = port_mem_enable[2];
  assign state_hi_2_write_enable = port_write_enable[2];
  assign state_hi_2_read_enable = port_read_enable[2];
  assign state_hi_2_address = port_address[2];
  assign state_hi_2_write_data = {staging[2][117], 10'd0, staging[2][116:64]};

  // pacing after a mismatch
  // Records that a mismatch clears, and those discarded while hunting after
  // it, still count against the store's room until pixels have passed for
  // them. The controller then keeps the lead of aligned operation, and the
  // frame that aligns reads its records no earlier than the write-back
  // margin of the interface allows.
  logic        paced;
  logic [10:0] unserved;
  logic        hunt_discard;
  logic [11:0] occupied;

  assign hunt_discard = accept & hunt & ~st_sof;
  assign occupied = {1'b0, stored} + 12'(drop) + {1'b0, unserved};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paced <= 1'b0;
      unserved <= '0;
    end else if (halt | take_first) begin
      paced <= 1'b0;
      unserved <= '0;
    end else if (mismatch) begin
      paced <= 1'b1;
      unserved <= stored + 11'(accept & ~st_sof);
    end else if (paced) begin
      unserved <= unserved + 11'(hunt_discard) - 11'(record_take & (unserved != 11'd0));
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_ready <= 1'b0;
      flag_underflow <= 1'b0;
      flag_misaligned <= 1'b0;
    end else begin
      st_ready <= ~halt & (occupied <= 12'(READY_LIMIT));
      flag_underflow <= underflow & ~halt;
      flag_misaligned <= mismatch & ~halt;
    end
  end

endmodule
