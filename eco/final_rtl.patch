--- a/rtl/tex_bank.sv
+++ b/rtl/tex_bank.sv
@@ -66,8 +66,12 @@
   logic [3:0]   head_mask;
   logic [23:0]  head_offset;
   logic         head_complete;
+  logic         line_due;
+  logic         head_waiting;
   logic         line_write;
   logic [511:0] line_data;
+  logic [1:0]   arriving;
+  logic [511:0] held_line;
 
   logic         data_enable;
   logic [511:0] line_read;
@@ -149,6 +153,9 @@
     .fill_data     (fill_data),
     .head_entry    (head_entry),
     .head_complete (head_complete),
+    .line_due      (line_due),
+    .arriving      (arriving),
+    .held_line     (held_line),
     .line_write    (line_write),
     .line_data     (line_data)
   );
@@ -168,10 +175,13 @@
     .head_mask     (head_mask),
     .head_offset   (head_offset),
     .head_complete (head_complete),
+    .line_due      (line_due),
+    .head_waiting  (head_waiting),
     .line_write    (line_write)
   );
 
-  // data srams, read at a pop and written with a whole line at the head
+  // data srams, read at a pop and written with a whole line at the head. a pop at the edge
+  // of the line write reads nothing, since its texels come from the line being written.
   assign data_enable = (adv_pop && head_block) || line_write;
 
   for (genvar k = 0; k < 4; k++) begin : g_data
@@ -189,13 +199,17 @@
     .clk         (clk),
     .rst_n       (rst_n),
     .scan_en     (scan_en),
-    .adv_pop     (adv_pop),
-    .head_block  (head_block),
-    .head_size   (head_size),
-    .head_mask   (head_mask),
-    .head_offset (head_offset),
-    .line        (line_read),
-    .texel_data  (texel_data)
+    .adv_pop      (adv_pop),
+    .head_block   (head_block),
+    .head_waiting (head_waiting),
+    .head_size    (head_size),
+    .head_mask    (head_mask),
+    .head_offset  (head_offset),
+    .line         (line_read),
+    .fill_data    (fill_data),
+    .arriving     (arriving),
+    .held_line    (held_line),
+    .texel_data   (texel_data)
   );
 
 endmodule
--- a/rtl/tex_bank_miss_entries.sv
+++ b/rtl/tex_bank_miss_entries.sv
@@ -26,6 +26,9 @@
 
   input  logic [3:0]   head_entry,
   output logic         head_complete,
+  output logic         line_due,
+  output logic [1:0]   arriving,
+  output logic [511:0] held_line,
   input  logic         line_write,
   output logic [511:0] line_data
 );
@@ -36,9 +39,13 @@
   logic [MISS_ENTRIES-1:0] entry_valid;
   logic [1:0]              present [MISS_ENTRIES];
   logic [1:0]              fill_write [MISS_ENTRIES];
-  logic [15:0]             complete;
+  logic [15:0]             live;
+  logic [1:0]              held [16];
   logic [511:0]            lines [16];
   logic [511:0]            line_select [15];
+  logic                    head_live;
+  logic [1:0]              head_held;
+  logic                    head_match;
 
   logic [44:0]             requests [REQUEST_DEPTH];
   logic [44:0]             request_new;
@@ -87,6 +94,8 @@
     end
   end
 
+  // the allocation clears the present bits, since a line write at the edge of the second
+  // beat frees the entry with that beat's bit set
   always_ff @(posedge clk) begin
     for (int e = 0; e < MISS_ENTRIES; e++) begin
       if (allocate && free_entry == 4'(e)) begin
@@ -100,7 +109,8 @@
   // line buffers
   for (genvar e = 0; e < 16; e++) begin : g_entry
     if (e < MISS_ENTRIES) begin : g_used
-      assign complete[e] = &present[e];
+      assign live[e] = entry_valid[e];
+      assign held[e] = present[e];
 
       tex_bank_line_buffer u_line (
         .clk       (clk),
@@ -110,12 +120,25 @@
         .line      (lines[e])
       );
     end else begin : g_unused
-      assign complete[e] = 1'b0;
+      assign live[e] = 1'b0;
+      assign held[e] = 2'b00;
       assign lines[e] = '0;
     end
   end
 
-  assign head_complete = complete[head_entry];
+  // beat for the head's entry, by the test that writes its line buffer
+  assign head_live = live[head_entry];
+  assign head_held = held[head_entry];
+  assign head_match = fill_valid && fill_entry == head_entry && head_live;
+
+  always_comb begin
+    for (int h = 0; h < 2; h++) begin
+      arriving[h] = head_match && fill_beat == 1'(h) && !head_held[h];
+    end
+  end
+
+  assign head_complete = &(head_held | arriving);
+  assign line_due = head_held == 2'b00 && arriving != 2'b00;
 
   // line select as a tree on the entry bits, lines above MISS_ENTRIES are zero
   for (genvar j = 0; j < 8; j++) begin : g_select_first
@@ -131,7 +154,11 @@
   end
 
   assign line_select[14] = head_entry[3] ? line_select[13] : line_select[12];
-  assign line_data = line_select[14];
+  assign held_line = line_select[14];
+
+  // beat multiplexer, a half that arrives in this cycle comes from the fill inputs
+  assign line_data[255:0] = arriving[0] ? fill_data : line_select[14][255:0];
+  assign line_data[511:256] = arriving[1] ? fill_data : line_select[14][511:256];
 
   // miss requests, oldest first
   assign request_new = {allocate_set, allocate_tag, free_entry, allocate_desc};
--- a/rtl/tex_bank_texel_select.sv
+++ b/rtl/tex_bank_texel_select.sv
@@ -5,20 +5,32 @@
 
   input  logic         adv_pop,
   input  logic         head_block,
+  input  logic         head_waiting,
   input  logic [1:0]   head_size,
   input  logic [3:0]   head_mask,
   input  logic [23:0]  head_offset,
   input  logic [511:0] line,
+  input  logic [255:0] fill_data,
+  input  logic [1:0]   arriving,
+  input  logic [511:0] held_line,
 
   output logic [255:0] texel_data
 );
 
   logic         read_valid;
+  logic         read_bypass;
   logic [1:0]   read_size;
   logic [3:0]   read_slots;
   logic [23:0]  read_offset;
+  logic [511:0] word_line;
+  logic [1:0]   word_size;
+  logic [23:0]  word_offset;
   logic [5:0]   byte_position [4];
+  logic [5:0]   head_position [4];
+  logic [63:0]  fill_word [4];
   logic [63:0]  word [4];
+  logic         word_enable;
+  logic         word_clock;
 
   logic         select_valid;
   logic [1:0]   select_size;
@@ -32,8 +44,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_valid <= 1'b0;
+      read_bypass <= 1'b0;
     end else begin
       read_valid <= adv_pop;
+      read_bypass <= adv_pop && head_waiting;
     end
   end
 
@@ -45,11 +59,25 @@
     end
   end
 
-  // 64-bit word that holds each texel
+  // 64-bit word that holds each texel, from the data srams after a pop and from the
+  // head's line otherwise, which a bypassed pop loads at its own edge. a half of the head's
+  // line that arrives in this cycle comes from the fill inputs. that test is the latest
+  // signal here, so it selects last, between the word of the line buffer and the word of
+  // the arriving beat.
+  assign word_line = read_valid ? line : held_line;
+  assign word_size = read_valid ? read_size : head_size;
+  assign word_offset = read_valid ? read_offset : head_offset;
+
   always_comb begin
     for (int i = 0; i < 4; i++) begin
-      byte_position[i] = 6'(read_offset[6 * i +: 6] << read_size);
-      word[i] = line[64 * byte_position[i][5:3] +: 64];
+      byte_position[i] = 6'(word_offset[6 * i +: 6] << word_size);
+      head_position[i] = 6'(head_offset[6 * i +: 6] << head_size);
+      fill_word[i] = fill_data[64 * head_position[i][4:3] +: 64];
+      if (!read_valid && arriving[head_position[i][5]]) begin
+        word[i] = fill_word[i];
+      end else begin
+        word[i] = word_line[64 * byte_position[i][5:3] +: 64];
+      end
     end
   end
 
@@ -66,6 +94,21 @@
     select_slots <= read_slots;
     for (int i = 0; i < 4; i++) begin
       select_shift[i] <= byte_position[i][2:0];
+    end
+  end
+
+  // the words of a bypassed pop are held through its d cycle
+  assign word_enable = !read_bypass;
+
+  tex_clock_gate u_word_gate (
+    .clk       (clk),
+    .enable    (word_enable),
+    .scan_en   (scan_en),
+    .gated_clk (word_clock)
+  );
+
+  always_ff @(posedge word_clock) begin
+    for (int i = 0; i < 4; i++) begin
       select_word[i] <= word[i];
     end
   end
--- a/rtl/tex_bank_wait_fifo.sv
+++ b/rtl/tex_bank_wait_fifo.sv
@@ -16,6 +16,8 @@
   output logic [3:0]  head_mask,
   output logic [23:0] head_offset,
   input  logic        head_complete,
+  input  logic        line_due,
+  output logic        head_waiting,
   output logic        line_write
 );
 
@@ -34,6 +36,7 @@
   logic [43:0] slots [3];
   logic [1:0]  occupancy;
   logic        head_written;
+  logic        fill_fault;
 
   logic        bypass;
   logic        store;
@@ -42,6 +45,7 @@
   logic [43:0] incoming;
   logic        incoming_ready;
   logic        head_present;
+  logic        pop_fault;
   logic        ready_hold;
   logic        ready_pop;
   logic [43:0] hold_slots [3];
@@ -137,8 +141,9 @@
     end
   end
 
-  // an allocating head waits for its line to be written
-  assign line_write = head_present && slots[0][ALLOC_BIT] && !head_written && head_complete;
+  // an allocating head waits for its line, which is written as the last beat arrives
+  assign head_waiting = head_present && slots[0][ALLOC_BIT] && !head_written;
+  assign line_write = head_waiting && head_complete;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -150,9 +155,22 @@
     end
   end
 
-  // adv_pop is late, so both outcomes are ready before it arrives
-  assign ready_hold = head_present ? !slots[0][ALLOC_BIT] || head_written || line_write : incoming_ready;
-  assign ready_pop = occupancy[1] ? !slots[1][ALLOC_BIT] : incoming_ready;
+  // a pop of a waiting head whose line is incomplete means that its second beat came late.
+  // the bank then pops no more until reset, since that line is never written.
+  assign pop_fault = head_waiting && !head_complete;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fill_fault <= 1'b0;
+    end else if (adv_pop && pop_fault) begin
+      fill_fault <= 1'b1;
+    end
+  end
+
+  // adv_pop is late, so both outcomes are ready before it arrives. a waiting head is also
+  // ready in the cycle after its first beat, in which its second beat is due.
+  assign ready_hold = !fill_fault && (head_present ? !slots[0][ALLOC_BIT] || head_written || line_write || line_due : incoming_ready);
+  assign ready_pop = !fill_fault && !pop_fault && (occupancy[1] ? !slots[1][ALLOC_BIT] : incoming_ready);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/tex_fill_queue.sv
+++ b/rtl/tex_fill_queue.sv
@@ -92,7 +92,13 @@
     beat_bank[beat_id[5:4]] = beat_current;
   end
 
-  // fan-out registers, one data bus tapped by every bank
+  // fan-out registers, one data bus tapped by every bank. The entry, beat and data registers
+  // load only with a forwarded beat, and in a core reset so that they leave it known: the l2
+  // may drive anything on its fill pins between beats, and the bus runs past all four banks.
+  logic bus_load;
+
+  assign bus_load = beat_current || !rst_n;
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       bank_fill_valid <= '0;
@@ -101,9 +107,11 @@
   end
 
   always_ff @(posedge clk) begin
-    bank_fill_entry <= beat_id[3:0];
-    bank_fill_beat <= beat_number;
-    bank_fill_data <= beat_data;
+    if (bus_load) begin
+      bank_fill_entry <= beat_id[3:0];
+      bank_fill_beat <= beat_number;
+      bank_fill_data <= beat_data;
+    end
   end
 
   // credit as a beat leaves the pin register, forwarded or dropped
