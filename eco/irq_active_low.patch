diff --git a/design.json b/design.json
index 1464ebc..61132e1 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 28,
+    "seconds": 30,
     "plusargs": [
       "+test=workload",
       "+test=p24_quarter",
@@ -88,7 +88,8 @@
       "+test=reset_chip",
       "+test=bist",
       "+test=spi",
-      "+test=test_mode"
+      "+test=test_mode",
+      "+test=irq_polarity"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index f3cb5e5..a32ed04 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -57,7 +57,7 @@ module register_file (
   localparam logic [6:0] ADDR_TX_FIXES     = 7'h12;
 
   localparam logic [7:0] ID_VALUE          = 8'h48;
-  localparam logic [7:0] VERSION_VALUE     = 8'h10;
+  localparam logic [7:0] VERSION_VALUE     = 8'h11;
   localparam logic [6:0] COLUMNS_MAX       = 7'd120;
 
   // --------------------------------------------------------------------------
@@ -132,6 +132,7 @@ module register_file (
   // Configuration registers
   // --------------------------------------------------------------------------
   logic [2:0] soft_resets;
+  logic       irq_active_low;
   logic [7:0] irq_mask;
   logic [6:0] columns_written;
 
@@ -147,20 +148,22 @@ module register_file (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      soft_resets  <= 3'd0;
-      cfg_columns  <= COLUMNS_MAX;
-      cfg_parity   <= 2'd2;
-      cfg_rates    <= 2'd0;
-      cfg_slot_map <= 16'h0001;
-      irq_mask     <= 8'd0;
-      bist_start   <= 1'b0;
+      soft_resets    <= 3'd0;
+      irq_active_low <= 1'b0;
+      cfg_columns    <= COLUMNS_MAX;
+      cfg_parity     <= 2'd2;
+      cfg_rates      <= 2'd0;
+      cfg_slot_map   <= 16'h0001;
+      irq_mask       <= 8'd0;
+      bist_start     <= 1'b0;
     end else begin
       bist_start <= 1'b0;
       if (write_strobe) begin
         case (write_address)
           ADDR_CONTROL: begin
-            soft_resets <= write_data[2:0];
-            bist_start  <= write_data[3];
+            soft_resets    <= write_data[2:0];
+            bist_start     <= write_data[3];
+            irq_active_low <= write_data[4];
           end
           ADDR_COLUMNS:     cfg_columns        <= columns_written;
           ADDR_PARITY:      cfg_parity         <= write_data[1:0];
@@ -194,7 +197,7 @@ module register_file (
       status_pin <= 1'b0;
     end else begin
       events     <= (events & ~events_clear) | event_pulses;
-      irq        <= |(events & irq_mask);
+      irq        <= (|(events & irq_mask)) ^ irq_active_low;
       status_pin <= status_bits[0] & status_bits[1];
     end
   end
@@ -210,7 +213,7 @@ module register_file (
     case (read_address_held)
       ADDR_ID:          read_value = ID_VALUE;
       ADDR_VERSION:     read_value = VERSION_VALUE;
-      ADDR_CONTROL:     read_value = {5'd0, soft_resets};
+      ADDR_CONTROL:     read_value = {3'd0, irq_active_low, 1'b0, soft_resets};
       ADDR_COLUMNS:     read_value = {1'b0, cfg_columns};
       ADDR_PARITY:      read_value = {6'd0, cfg_parity};
       ADDR_RATES:       read_value = {6'd0, cfg_rates};
diff --git a/tb/README.rst b/tb/README.rst
index 5b4d35f..0a69f0e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -18,10 +18,10 @@ rising edge of ``ts_out_clk``. ``scan_en`` is held low, and so is
 
 Stimulus and expected output come from the case files that the reference
 model writes into tests/cases/ (their format is described there). Only the
-register checks of the spi run and its few directed packets (null packets
-and one passed main-service packet), the packet that opens the workload run
-and the test_mode run are written into the bench itself. A case is played as
-follows:
+register checks of the spi and irq_polarity runs, the few directed packets
+of the spi run (null packets and one passed main-service packet), the packet
+that opens the workload run and the test_mode run are written into the bench
+itself. A case is played as follows:
 
 1. The register writes of the case are applied over SPI after reset.
 2. Both input streams start. Ensemble bytes are sent on every clock, and
@@ -92,6 +92,18 @@ test_mode      none          ``test_mode`` high with ``scan_en`` low, pins
                              without effect, ``status`` after a packet on
                              each input, ``ts_out_clk`` at ``clk``/4, then
                              functional mode again
+irq_polarity   lost_sync     VERSION, reset value and read-back of CONTROL
+                             bit 4 (``IRQ_ACTIVE_LOW``) and its clearing by
+                             ``rst_n``. Then the case with every event
+                             unmasked and bit 4 set. Each event found in
+                             traffic is read with ``irq``, bit 4 is swapped
+                             while the event is still set, and the event is
+                             cleared, so that ``irq`` is checked in both
+                             polarities with and without events. Last, with
+                             a main-service sync loss pending, ``irq`` must
+                             follow each write of bit 4 and the clearing of
+                             the event in as many ``clk`` cycles as it
+                             follows IRQ_MASK
 ============== ============= =================================================
 
 A disturbed run (soft_resets, reset_chip and bist) plays the small case,
@@ -143,6 +155,15 @@ The phase, clock and packet-length checks are suspended only while the
 output path itself is held in reset (``rst_n``, CONTROL bit 0 and BIST). A
 packet cut by such a reset is reported as a note.
 
+The assertions of the design, such as the memory wrappers' port checks,
+start after the fourth ``clk`` edge with ``rst_n`` low. A flip-flop whose
+asynchronous reset is low from time zero sees no falling edge, so in a
+gate-level simulation it keeps its random start value up to the first
+``clk`` edge, while the chip's flip-flops are reset from power-up. From one
+random start the partition's memory BIST began with both port enables set
+on one address, and the first edge failed the two-port wrapper's check
+before the reset had acted.
+
 4. Running
 ==========
 
diff --git a/tb/herschelite_tb.sv b/tb/herschelite_tb.sv
index a4e7b16..c29b17c 100644
--- a/tb/herschelite_tb.sv
+++ b/tb/herschelite_tb.sv
@@ -91,6 +91,18 @@ module herschelite_tb;
     end
   end
 
+  // The memory wrappers' port checks have no reset and judge every clk edge.
+  // A flip-flop whose reset is low from the start keeps its start value in
+  // simulation up to the first clk edge, which a chip held in reset from
+  // power-up never shows, so the checks start once rst_n has been low for
+  // four clk edges.
+  initial begin
+    $assertoff;
+    wait (rst_n === 1'b0);
+    repeat (4) @(posedge clk);
+    $asserton;
+  end
+
   herschelite dut (
     .clk           (clk),
     .rst_n         (rst_n),
@@ -171,13 +183,16 @@ module herschelite_tb;
   localparam logic [6:0] BUILD_2      = 7'h11;
   localparam logic [6:0] TX_FIXES     = 7'h12;
 
-  localparam logic [7:0] CORE_RESET    = 8'h01;
-  localparam logic [7:0] MAIN_RESET    = 8'h02;
-  localparam logic [7:0] ENS_RESET     = 8'h04;
-  localparam logic [7:0] BIST_START    = 8'h08;
-  localparam logic [7:0] EVENT_DROPPED = 8'h01;
-  localparam logic [7:0] EVENT_BIST    = 8'h20;
-  localparam int         INIT_BYTES    = 36;
+  localparam logic [7:0] CORE_RESET     = 8'h01;
+  localparam logic [7:0] MAIN_RESET     = 8'h02;
+  localparam logic [7:0] ENS_RESET      = 8'h04;
+  localparam logic [7:0] BIST_START     = 8'h08;
+  localparam logic [7:0] IRQ_ACTIVE_LOW = 8'h10;
+  localparam logic [7:0] EVENT_DROPPED  = 8'h01;
+  localparam logic [7:0] EVENT_SYNC     = 8'h04;
+  localparam logic [7:0] EVENT_BIST     = 8'h20;
+  localparam logic [7:0] VERSION_VALUE  = 8'h11;
+  localparam int         INIT_BYTES     = 36;
 
   // ==========================================================================
   // Case files
@@ -910,7 +925,7 @@ module herschelite_tb;
     reset_address = '{ID, VERSION, CONTROL, COLUMNS, PARITY, RATES, SLOT_MAP_LO, SLOT_MAP_HI, STATUS,
                       EVENTS, IRQ_MASK, ENC_CYCLES_0, ENC_CYCLES_1, FRAMES_DONE, GROUPS_SENT, BUILD_0,
                       BUILD_1, BUILD_2, TX_FIXES};
-    reset_value   = '{8'h48, 8'h10, 8'h00, 8'd120, 8'h02, 8'h00, 8'h01, 8'h00, 8'h00,
+    reset_value   = '{8'h48, VERSION_VALUE, 8'h00, 8'd120, 8'h02, 8'h00, 8'h01, 8'h00, 8'h00,
                       8'h00, 8'hC3, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
                       8'h00, 8'h00, 8'h00};
     reset_mask    = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h03, 8'h03, 8'hFF, 8'hFF, 8'hFF,
@@ -970,7 +985,7 @@ module herschelite_tb;
       end
     end
     reg_expect(ID, 8'h48, 8'hFF, "ID after a write");
-    reg_expect(VERSION, 8'h10, 8'hFF, "VERSION after a write");
+    reg_expect(VERSION, VERSION_VALUE, 8'hFF, "VERSION after a write");
     for (int address = 8'h0B; address < 8'h80; address++) begin
       reg_expect(7'(address), 8'h00, 8'hFF, "read-only or unused address after a write");
     end
@@ -1175,6 +1190,207 @@ module herschelite_tb;
                    value[9]));
   endtask
 
+  // ==========================================================================
+  // Interrupt polarity
+  // ==========================================================================
+  localparam int IRQ_WAIT_CYCLES = 400;
+
+  // Cycles from the start of a register write to irq at the given level, -1
+  // if it never gets there. The write starts 1 ns after a rising clk edge, so
+  // two writes whose effect passes the same registers give the same count.
+  task automatic irq_latency(input logic [6:0] address, input logic [7:0] data, input logic level,
+                             output int cycles);
+    @(posedge clk);
+    #(1.0);
+    fork
+      reg_write(address, data);
+      begin
+        cycles = 0;
+        while (irq !== level && cycles < IRQ_WAIT_CYCLES) begin
+          @(negedge clk);
+          cycles = cycles + 1;
+        end
+        if (irq !== level) begin
+          cycles = -1;
+        end
+      end
+    join
+  endtask
+
+  task automatic expect_latency(input logic [6:0] address, input logic [7:0] data, input logic level,
+                                input int reference, input string label);
+    int cycles;
+    irq_latency(address, data, level, cycles);
+    if (cycles < 0) begin
+      fail($sformatf("%s: irq not %b within %0d cycles of the write of %h to register %h", label, level,
+                     IRQ_WAIT_CYCLES, data, address));
+    end else if (cycles == 0) begin
+      fail($sformatf("%s: irq already %b before the write of %h to register %h", label, level, data, address));
+    end else if (cycles != reference) begin
+      fail($sformatf("%s: irq %b %0d cycles after the write of %h to register %h, IRQ_MASK takes %0d", label,
+                     level, cycles, data, address, reference));
+    end
+  endtask
+
+  // CONTROL bit 4 inverts irq. The lost_sync case sets several events while
+  // it plays, and each one found is read with irq, the polarity is swapped
+  // with it still set, and it is cleared. A second read of EVENTS after irq
+  // is sampled makes an idle irq certain, because no bit is cleared between
+  // the reads.
+  task automatic run_irq_polarity();
+    logic [7:0]  first;
+    logic [7:0]  second;
+    logic [7:0]  cleared;
+    logic [7:0]  events_value;
+    logic        level;
+    logic        active_low;
+    int          reference;
+    int unsigned event_reads[2];
+    int unsigned event_wrong[2];
+    int unsigned idle_reads[2];
+    int unsigned idle_wrong[2];
+    int unsigned swaps;
+    int unsigned swaps_wrong;
+
+    load_case("lost_sync");
+    start_chip();
+
+    step("IRQ_ACTIVE_LOW reset value and read-back");
+    reg_expect(CONTROL, 8'h00, 8'hFF, "CONTROL after rst_n");
+    reg_expect(VERSION, VERSION_VALUE, 8'hFF, "VERSION");
+    reg_write(CONTROL, IRQ_ACTIVE_LOW);
+    reg_expect(CONTROL, IRQ_ACTIVE_LOW, 8'hFF, "CONTROL with bit 4 written 1");
+    if (irq !== 1'b1) begin
+      fail("irq low with CONTROL bit 4 set and no event");
+    end
+    reg_write(CONTROL, IRQ_ACTIVE_LOW | MAIN_RESET);
+    reg_expect(CONTROL, IRQ_ACTIVE_LOW | MAIN_RESET, 8'hFF, "CONTROL with bits 4 and 1 written 1");
+    reg_write(CONTROL, 8'h00);
+    reg_expect(CONTROL, 8'h00, 8'hFF, "CONTROL with bit 4 written 0");
+    if (irq !== 1'b0) begin
+      fail("irq high with CONTROL bit 4 clear and no event");
+    end
+    reg_write(CONTROL, IRQ_ACTIVE_LOW);
+    start_chip();
+    reg_expect(CONTROL, 8'h00, 8'hFF, "CONTROL after rst_n with bit 4 set before it");
+    if (irq !== 1'b0) begin
+      fail("irq high after rst_n with CONTROL bit 4 set before it");
+    end
+
+    step("both polarities in traffic");
+    apply_registers();
+    reg_write(IRQ_MASK, 8'hFF);
+    active_low = 1'b1;
+    reg_write(CONTROL, IRQ_ACTIVE_LOW);
+    event_reads = '{0, 0};
+    event_wrong = '{0, 0};
+    idle_reads  = '{0, 0};
+    idle_wrong  = '{0, 0};
+    swaps       = 0;
+    swaps_wrong = 0;
+    cleared     = 8'h00;
+    u_sink.compare_mode = 1;
+    expect_from(0);
+    start_play();
+    while (!(ens_finished && main_finished)) begin
+      reg_read(EVENTS, first);
+      level = irq;
+      reg_read(EVENTS, second);
+      if (first != 8'h00) begin
+        event_reads[active_low] = event_reads[active_low] + 1;
+        if (level !== ~active_low) begin
+          event_wrong[active_low] = event_wrong[active_low] + 1;
+          note($sformatf("irq %b with EVENTS %h and CONTROL bit 4 %b", level, first, active_low));
+        end
+
+        // Swapped with the event still set, then cleared
+        active_low = ~active_low;
+        reg_write(CONTROL, active_low ? IRQ_ACTIVE_LOW : 8'h00);
+        swaps = swaps + 1;
+        if (irq !== ~active_low) begin
+          swaps_wrong = swaps_wrong + 1;
+          note($sformatf("irq %b after CONTROL bit 4 was written %b with EVENTS %h", irq, active_low, first));
+        end
+        reg_write(EVENTS, first | second);
+        cleared = cleared | first | second;
+        note($sformatf("EVENTS %h cleared, CONTROL bit 4 now %b", first | second, active_low));
+      end else if (second == 8'h00) begin
+        idle_reads[active_low] = idle_reads[active_low] + 1;
+        if (level !== active_low) begin
+          idle_wrong[active_low] = idle_wrong[active_low] + 1;
+          if (idle_wrong[active_low] == 1) begin
+            note($sformatf("irq %b without events and CONTROL bit 4 %b", level, active_low));
+          end
+        end
+      end
+      #(4000.0);
+    end
+    drain_output();
+
+    for (int polarity = 0; polarity < 2; polarity++) begin
+      note($sformatf("CONTROL bit 4 %0d in traffic: irq right in %0d of %0d reads with events, %0d of %0d without",
+                     polarity, event_reads[polarity] - event_wrong[polarity], event_reads[polarity],
+                     idle_reads[polarity] - idle_wrong[polarity], idle_reads[polarity]));
+      if (event_reads[polarity] == 0 || idle_reads[polarity] == 0) begin
+        fail($sformatf("CONTROL bit 4 %0d was not read both with and without events in traffic", polarity));
+      end
+      if (event_wrong[polarity] > 0) begin
+        fail($sformatf("irq wrong in %0d of %0d reads with events in traffic, CONTROL bit 4 %0d",
+                       event_wrong[polarity], event_reads[polarity], polarity));
+      end
+      if (idle_wrong[polarity] > 0) begin
+        fail($sformatf("irq wrong in %0d of %0d reads without events in traffic, CONTROL bit 4 %0d",
+                       idle_wrong[polarity], idle_reads[polarity], polarity));
+      end
+    end
+    if (swaps_wrong > 0) begin
+      fail($sformatf("irq missed %0d of %0d changes of CONTROL bit 4 with events set in traffic", swaps_wrong,
+                     swaps));
+    end
+    reg_write(CONTROL, 8'h00);
+    check_end(1'b0);
+    reg_read(EVENTS, events_value);
+    if ((cleared | events_value) !== info[CASE_EVENTS][7:0]) begin
+      fail($sformatf("EVENTS cleared %h and left %h, the case sets %h", cleared, events_value,
+                     info[CASE_EVENTS][7:0]));
+    end
+    if (u_sink.matched != info[OUT_PACKETS]) begin
+      fail($sformatf("%0d of %0d packets matched", u_sink.matched, info[OUT_PACKETS]));
+    end
+
+    // A main-service packet cut by a sync byte before its header is complete
+    // sets the event that the timing checks below keep pending
+    step("polarity change with an event pending");
+    u_sink.compare_mode   = 0;
+    u_sink.capture_enable = 1'b0;
+    reg_write(EVENTS, 8'hFF);
+    u_main.send_byte(8'h47, 1'b1, 1'b1, 1'b1);
+    u_main.send_byte(8'h01, 1'b1, 1'b0, 1'b0);
+    u_main.send_byte(8'h00, 1'b1, 1'b0, 1'b0);
+    u_main.send_byte(8'h00, 1'b1, 1'b1, 1'b0);
+    u_main.send_idle(400);
+    u_main.wait_idle();
+    #(2000.0);
+    reg_expect(EVENTS, EVENT_SYNC, 8'hFF, "EVENTS after a main-service sync loss");
+    reg_write(IRQ_MASK, EVENT_SYNC);
+
+    // IRQ_MASK passes the same registers on its way to irq and sets the count
+    irq_latency(IRQ_MASK, 8'h00, 1'b0, reference);
+    if (reference <= 0) begin
+      fail($sformatf("irq took %0d cycles to follow IRQ_MASK", reference));
+    end
+    expect_latency(IRQ_MASK, EVENT_SYNC, 1'b1, reference, "IRQ_MASK set");
+    expect_latency(CONTROL, IRQ_ACTIVE_LOW, 1'b0, reference, "CONTROL bit 4 set with an event pending");
+    expect_latency(CONTROL, 8'h00, 1'b1, reference, "CONTROL bit 4 cleared with an event pending");
+    reg_write(CONTROL, IRQ_ACTIVE_LOW);
+    expect_latency(EVENTS, EVENT_SYNC, 1'b1, reference, "event cleared with CONTROL bit 4 set");
+    reg_write(CONTROL, 8'h00);
+    if (irq !== 1'b0) begin
+      fail("irq high after the last event was cleared and CONTROL bit 4 written 0");
+    end
+    note($sformatf("irq follows a register write after %0d clk cycles", reference));
+  endtask
+
   // ==========================================================================
   // Test mode
   // ==========================================================================
@@ -1270,9 +1486,9 @@ module herschelite_tb;
       fail("status pin high in test mode after rst_n");
     end
     direct_transfer({1'b0, VERSION, 8'h00, 8'h00}, 1'b1, captured);
-    if (captured !== 24'h000010) begin
-      fail($sformatf("test-mode read of VERSION with spi_cs_n high gives %h on spi_miso, expected 000010",
-                     captured));
+    if (captured !== {16'h0000, VERSION_VALUE}) begin
+      fail($sformatf("test-mode read of VERSION with spi_cs_n high gives %h on spi_miso, expected %h",
+                     captured, {16'h0000, VERSION_VALUE}));
     end
 
     // Functional mode again
@@ -1326,6 +1542,7 @@ module herschelite_tb;
       "drop":                              run_drop();
       "spi":                               run_spi();
       "test_mode":                         run_test_mode();
+      "irq_polarity":                      run_irq_polarity();
       default:                             run_case(test_name);
     endcase
 
