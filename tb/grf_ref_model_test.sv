// ----------------------------------------------------------------------------
// grf_ref_model_test.sv  Self-test of the reference model
// ----------------------------------------------------------------------------

module grf_ref_model_test;

  import grf_ref_pkg::*;

  int misses = 0;
  int checks = 0;

  task automatic expect_int(input string what, input int seen, input int expected);
    checks++;
    if (seen != expected) begin
      misses++;
      $display("MODEL MISS %s: seen %0d, expected %0d", what, seen, expected);
    end
  endtask

  initial begin
    grf_ref_model  model;
    part_expect_t  owed [$];
    bit [8:0]      bits;
    int            base;
    int            source [3];
    disp_outcome_e outcome;
    bit [31:0]     defined;
    bit [255:0]    value;
    int            banks_seen;

    model = new();

    // ========================================================================
    // Mapping
    // ========================================================================
    for (int granule = 0; granule < GRANULES; granule++) begin
      expect_int("inverse mapping", granule_at(bank_of(granule), row_of(granule)), granule);
    end
    for (int group = 0; group < GRANULES / 4; group++) begin
      banks_seen = 0;
      for (int k = 0; k < 4; k++) begin
        banks_seen |= 1 << bank_of(4 * group + k);
      end
      expect_int("aligned group covers four banks", banks_seen, 15);
    end
    expect_int("bank of granule 3", bank_of(3), 3);
    expect_int("bank of granule 4", bank_of(4), 1);
    expect_int("bank of granule 5", bank_of(5), 2);
    expect_int("bank of granule 6", bank_of(6), 3);
    expect_int("row of granule 1023", row_of(1023), 255);

    // ========================================================================
    // Dispatch outcomes
    // ========================================================================
    outcome = model.decide(0, 2'd3, 0, 0, bits, base);
    expect_int("width 3 and count 0 refused", outcome, DISP_REFUSE);
    expect_int("width 3 and count 0 bits", bits, 9'b000000011);
    outcome = model.decide(0, 2'd1, 129, 0, bits, base);
    expect_int("count 129 bits", bits, 9'b000000010);
    outcome = model.decide(0, 2'd0, 128, 0, bits, base);
    expect_int("count 128 granted", outcome, DISP_GRANT);
    expect_int("first base", base, 0);

    // Fragmentation: runs A 8, B 16, C 8, D 32, then B and D released
    model.grant(0, 2'd0, 8, model.first_fit(8));
    model.grant(1, 2'd1, 8, model.first_fit(16));
    model.grant(2, 2'd0, 8, model.first_fit(8));
    model.grant(3, 2'd2, 8, model.first_fit(32));
    expect_int("base of D", model.threads[3].base, 32);
    void'(model.release_slot(1));
    void'(model.release_slot(3));
    expect_int("fit of 12 in the hole of B", model.first_fit(12), 8);
    expect_int("fit of 20 past C", model.first_fit(20), 32);
    expect_int("fit of 16 exactly B", model.first_fit(16), 8);
    expect_int("free count", model.free_count(), GRANULES - 16);
    expect_int("FREE word 0", model.free_word(0), 32'h00FF_FF00);

    outcome = model.decide(0, 2'd0, 4, 0, bits, base);
    expect_int("live slot refused", outcome, DISP_REFUSE);
    expect_int("live slot bit", bits, 9'b000000100);
    outcome = model.decide(0, 2'd0, 4, 1, bits, base);
    expect_int("live slot with its release waits", outcome, DISP_WAIT);

    expect_int("release of a free slot", model.release_slot(5), 0);
    expect_int("REL_FREE", model.error_bits[ERR_REL_FREE], 1);
    model.write_word(ADDR_ERROR, 32'h0000_0008);
    expect_int("REL_FREE cleared", model.error_bits, 0);

    // Two 512-granule runs fill the map and a third waits
    model.core_reset();
    model.grant(4, 2'd2, 128, model.first_fit(512));
    model.grant(5, 2'd2, 128, model.first_fit(512));
    outcome = model.decide(6, 2'd0, 1, 0, bits, base);
    expect_int("full map waits", outcome, DISP_WAIT);
    void'(model.release_slot(4));
    outcome = model.decide(6, 2'd0, 1, 0, bits, base);
    expect_int("grant after release", outcome, DISP_GRANT);
    expect_int("grant after release base", base, 0);

    // ========================================================================
    // Relocation and write-back
    // ========================================================================
    model.core_reset();
    model.grant(0, 2'd1, 50, 0);
    model.grant(1, 2'd1, 4, 100);
    expect_int("SIMD16 register 3 part 1", model.granule_of(1, 3, 1), 107);
    expect_int("SIMD16 register 3 part 2 is out of range", model.granule_of(1, 3, 2), -1);
    bits = model.write_back(1, 1, 3, 2, 8'hFF, '1);
    expect_int("part beyond the width dropped", bits, 9'b100000000);
    bits = model.write_back(1, 1, 4, 0, 8'hFF, '1);
    expect_int("register beyond the count dropped", bits, 9'b010000000);
    bits = model.write_back(1, 7, 0, 0, 8'hFF, '1);
    expect_int("free slot dropped", bits, 9'b001000000);

    bits = model.write_back(2, 1, 2, 0, 8'h0F, {8{32'h1111_1111}});
    bits = model.write_back(3, 1, 2, 0, 8'h3C, {8{32'h2222_2222}});
    value = model.data[104];
    expect_int("later write wins on shared lanes", value[95:64], 32'h2222_2222);
    expect_int("earlier write keeps its own lanes", value[31:0], 32'h1111_1111);
    expect_int("lane of neither is unknown", model.known[104], 8'h3F);

    // ========================================================================
    // Operations and the ordering rule
    // ========================================================================
    source = '{2, 0, 9};
    model.operation(4, 1, 1, 6'd9, 3'b101, source, owed);
    expect_int("SIMD16 parts", owed.size(), 2);
    expect_int("range error on every part", owed[0].error + owed[1].error, 2);
    expect_int("source 2 out of range is zero", owed[1].granule[2], -1);
    expect_int("source 0 part 1 granule", owed[1].granule[0], 105);

    bits = model.write_back(5, 1, 2, 0, 8'h01, {8{32'h3333_3333}});
    value = owed[0].value[0];
    expect_int("value before the later write-back", model.source_matches(owed[0], 0, 6, value), 1);
    value[31:0] = 32'h3333_3333;
    expect_int("value with the later write-back", model.source_matches(owed[0], 0, 6, value), 1);
    expect_int("later write-back at the delivery edge", model.source_matches(owed[0], 0, 5, value), 0);
    value[63:32] = 32'h3333_3333;
    expect_int("half applied granule", model.source_matches(owed[0], 0, 6, value), 0);
    expect_int("disabled source is zero", model.source_matches(owed[0], 1, 6, '0), 1);

    owed.delete();
    void'(model.release_slot(1));
    model.operation(7, 2, 1, 6'd10, 3'b111, source, owed);
    expect_int("free slot gives one part", owed.size(), 1);
    expect_int("free slot part is an error", owed[0].error, 1);
    expect_int("OP_FREE and OP_RANGE", model.error_bits[5:4], 2'b11);

    // A grant forgets the lanes of its run, and a case can give them back
    value = model.data[104];
    model.grant(2, 2'd0, 8, 100);
    expect_int("lanes unknown after a grant", model.known[104], 8'h00);
    model.restore_lanes(104, value, 8'hFF);
    expect_int("lanes given back", model.known[104], 8'hFF);

    // ========================================================================
    // Registers
    // ========================================================================
    model.core_reset();
    expect_int("STATUS at reset", model.read_word(ADDR_STATUS, defined), STATUS_RESET);
    model.grant(3, 2'd2, 2, 8);
    model.write_word(ADDR_OWNER_SEL, 32'hFFFF_FF02);
    expect_int("OWNER_SEL read-back", model.read_word(ADDR_OWNER_SEL, defined), 32'h0000_0302);
    model.write_word(ADDR_OWNER_SEL, 32'h0000_0000);
    // Granules 8 to 15 are rows 2 and 3, so bank 0 holds granules 10 and 13
    expect_int("owner word of bank 0", model.read_word(ADDR_OWNER_DATA, defined),
               (32'h4E << 14) | (32'h4E << 21));
    expect_int("THREAD of slot 3", model.read_word(ADDR_THREAD + 3, defined), 32'hA008_0008);
    void'(model.release_slot(3));
    void'(model.read_word(ADDR_THREAD + 3, defined));
    expect_int("released THREAD defines the valid bit", defined, 32'h8000_0000);
    expect_int("unlisted address", model.read_word(8'h40, defined), 0);

    if (misses == 0 && checks > 0) begin
      $display("MODEL PASS (%0d checks)", checks);
    end else begin
      $display("MODEL FAIL (%0d of %0d checks missed)", misses, checks);
    end
    $finish;
  end

endmodule
