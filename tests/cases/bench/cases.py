"""Broken designs that the testbench must fail, each with the message that
shows which check caught it (make bench_bad). Each edit replaces text that
must occur exactly once in a copy of the RTL; the testbench is not changed.
The same tests on the unchanged RTL must pass. Cases marked "source": "eco"
edit the patched copy of the tower mask ECO instead, and its unchanged RTL
must pass their tests."""

CASES = [
    {
        "name": "rdata_idle",
        "what": "ahb_rdata counts up in every idle hclk cycle of the slave",
        "edits": [(
            "rtl/tpp_ahb_slave.sv",
            "    if (phase == PHASE_WAIT && ack_sync && !hs_write) begin\n"
            "      ahb_rdata <= hs_rdata;\n"
            "    end\n",
            "    if (phase == PHASE_WAIT && ack_sync && !hs_write) begin\n"
            "      ahb_rdata <= hs_rdata;\n"
            "    end else if (phase == PHASE_IDLE) begin\n"
            "      ahb_rdata <= ahb_rdata + 32'd1;\n"
            "    end\n",
        )],
        "test": ["+test=lock"],
        "expect": "outside the data phase of a read that reached the core",
    },
    {
        "name": "rdata_hreset",
        "what": "ahb_rdata flips half its bits when hresetn falls, so after a fall in a read's "
                "data phase it shows neither the word it held nor a loaded word",
        "edits": [(
            "rtl/tpp_ahb_slave.sv",
            "    if (phase == PHASE_WAIT && ack_sync && !hs_write) begin\n"
            "      ahb_rdata <= hs_rdata;\n"
            "    end\n"
            "  end\n",
            "  end\n"
            "\n"
            "  always_ff @(posedge clk_h or negedge rst_h_n) begin\n"
            "    if (!rst_h_n) begin\n"
            "      ahb_rdata <= ahb_rdata ^ 32'h0F0F_0F0F;\n"
            "    end else if (phase == PHASE_WAIT && ack_sync && !hs_write) begin\n"
            "      ahb_rdata <= hs_rdata;\n"
            "    end\n"
            "  end\n",
        )],
        "test": ["+test=ahb_resets"],
        "expect": "in the data phase of the read started at",
    },
    {
        "name": "open_row_m1",
        "what": "port 0 of every memory loses its clock edge after a write (design review M1)",
        "edits": [
            ("rtl/tpp_sram_512x32.sv",
             "assign port0_clock_enable = p0_enable | port0_written;",
             "assign port0_clock_enable = p0_enable;"),
            ("rtl/tpp_sram_1024x8.sv",
             "assign port0_clock_enable = p0_enable | port0_written;",
             "assign port0_clock_enable = p0_enable;"),
        ],
        "test": ["+test=workload"],
        "expect": "which port 0 is still writing",
    },
    {
        "name": "open_row_m2",
        "what": "port 1 of every memory loses its clock edge after a read (design review M2)",
        "edits": [
            ("rtl/tpp_sram_512x32.sv",
             "assign port1_clock_enable = p1_enable | port1_read;",
             "assign port1_clock_enable = p1_enable;"),
            ("rtl/tpp_sram_1024x8.sv",
             "assign port1_clock_enable = p1_enable | port1_read;",
             "assign port1_clock_enable = p1_enable;"),
        ],
        "test": ["+test=workload"],
        "expect": "which port 1 holds open",
    },
    {
        "name": "lock_first_change",
        "what": "the slot lock taken at the first change of the sampled toggle, without the "
                "run of two (run_length compared with 0 instead of 2)",
        "edits": [(
            "rtl/tpp_slot_sequencer.sv",
            "assign lock_found  = !locked && toggle_change && run_length == 2'd2;",
            "assign lock_found  = !locked && toggle_change && run_length == 2'd0;",
        )],
        "test": ["+test=lock"],
        "expect": "first copy at crossing",
    },
    {
        "name": "forward_bit29_lane2",
        "what": "bit 29 of lane 2's registered copy of the written averages word stuck at 0",
        "edits": [(
            "rtl/tpp_lane.sv",
            "  always_ff @(posedge clk_core) begin\n"
            "    average_word  <= forward ? written_word : average_port1_rdata;\n"
            "    pedestal_word <= pedestal_port1_rdata;\n"
            "    written_word  <= new_average;\n"
            "  end\n",
            "  bit stuck_lane;\n"
            "  initial stuck_lane = $sformatf(\"%m\") == \"tpp_tb.dut.g_lane[2].u_lane\";\n"
            "\n"
            "  always_ff @(posedge clk_core) begin\n"
            "    average_word  <= forward ? written_word : average_port1_rdata;\n"
            "    pedestal_word <= pedestal_port1_rdata;\n"
            "    written_word  <= new_average & ~(stuck_lane ? 32'h2000_0000 : 32'h0);\n"
            "  end\n",
        )],
        "test": ["+test=forwarding"],
        "expect": "read 0x57f",
    },
    {
        "name": "tower_mask_lane3",
        "what": "lane 3 ignores its four tower_mask bits",
        "source": "eco",
        "edits": [(
            "rtl/kingaroy_tpp.sv",
            "      .tower_mask      (tower_mask[4*lane +: 4]),\n",
            "      .tower_mask      (lane == 3 ? 4'b0 : tower_mask[4*lane +: 4]),\n",
        )],
        "test": ["+test=lock", "+then=tower_mask"],
        "expect": "tower 12: 0 peaks hidden by the mask",
    },
    {
        "name": "tower_mask_bit23_rst",
        "what": "bit 23 of tower_mask, once written to 1, is kept through rst_n",
        "source": "eco",
        "edits": [(
            "rtl/tpp_config.sv",
            "      tower_mask <= '0;\n",
            "      tower_mask <= {tower_mask[TOWERS-1] === 1'b1, {(TOWERS-1){1'b0}}};\n",
        )],
        "test": ["+test=lock", "+then=tower_mask"],
        "expect": "TOWER_MASK read 0x00800000 after rst_n",
    },
    {
        "name": "tower_mask_pairs_swapped",
        "what": "each pair of a lane takes the other pair's tower_mask bits",
        "source": "eco",
        "edits": [(
            "rtl/tpp_lane.sv",
            "assign pair_mask = stage_pair[STAGE_ET-1] ? tower_mask[3:2] : tower_mask[1:0];",
            "assign pair_mask = stage_pair[STAGE_ET-1] ? tower_mask[1:0] : tower_mask[3:2];",
        )],
        "test": ["+test=lock", "+then=tower_mask"],
        "expect": "want 0 (masked)",
    },
]
