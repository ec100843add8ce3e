# =============================================================================
# model.patch  ECO counter and forced cycle in the pipeline model
# =============================================================================
--- a/model/bank_pipeline.m
+++ b/model/bank_pipeline.m
@@ -6,18 +6,22 @@
 -- Revision and sizes
 -- ---------------------------------------------------------------------------
 
--- ECO_REVISION selects the forced update. The sizes are cut down from the
--- design: a three-entry input queue on a three-edge credit loop (six entries
--- on five edges), a loss limit of 4 (16), at most two list words a level and
--- the smallest hit FIFO allowed. Full rate and the write rate of three
--- entries a cycle are kept.
+-- ECO_REVISION selects the forced update. FORCE_HOLDS false gives the
+-- forced cycle's SRAM to the update through the selects alone, with no hold.
+-- The sizes are cut down from the design: a three-entry input queue on a
+-- three-edge credit loop (six entries on five edges), at most two list words
+-- a level, the smallest hit FIFO allowed and two initialization cycles (256).
+-- Full rate, the write rate of three entries a cycle and the loss limit of 16
+-- are kept.
 const
   ECO_REVISION : true;
+  FORCE_HOLDS  : true;
   QUEUE_DEPTH  : 3;
   FIFO_DEPTH   : 8;
   WATERMARK    : 6;
   MAX_WORDS    : 2;
-  LOSS_LIMIT   : 4;
+  LOSS_LIMIT   : 16;
+  INIT_CYCLES  : 2;
   IN_FLIGHT    : QUEUE_DEPTH + 7;
 
 type
@@ -69,7 +73,6 @@
     pending : boolean;
     target  : Target;
     level   : Level;
-    losses  : 0..LOSS_LIMIT - 1;     -- ECO counter
     waited  : 0..LOSS_LIMIT + 1;     -- lost edges, checked against the bound
   end;
 
@@ -101,10 +104,13 @@
   pointer     : Sram;
   list        : array [Level] of Sram;
 
-  -- holds and register port
+  -- initialization, holds and register port
+  init_left   : 0..INIT_CYCLES;
   front_hold  : boolean;
   full_hold   : boolean;
   update      : Update;
+  loss_count  : 0..LOSS_LIMIT - 1;
+  forced      : boolean;
 
   -- workload and scoreboard
   steady      : boolean;
@@ -286,10 +292,13 @@
       list[l].use_hold := false;
     end;
 
+    init_left := INIT_CYCLES;
     front_hold := false;
     full_hold := false;
     undefine update;
     update.pending := false;
+    loss_count := 0;
+    forced := false;
 
     steady := workload;
     expect_word := 0;
@@ -309,8 +318,8 @@
     two + one <= 3 &
     ((front_hold | !stage6.valid) -> (two = 0 & one = 0)) &
     (steady -> two = 0) &
-    (offer -> top_credits > 0) &
-    (steady & top_credits > 0 -> offer) &
+    (offer -> top_credits > 0 & init_left = 0) &
+    (steady & top_credits > 0 & init_left = 0 -> offer) &
     (take -> fifo_count > 0) &
     (steady & fifo_count > 0 -> take)
   ==>
@@ -321,6 +330,7 @@
     point_read : boolean;
     list_read  : array [Level] of boolean;
     used       : boolean;
+    lost       : boolean;
     grant      : boolean;
     force      : boolean;
     below      : boolean;
@@ -328,6 +338,7 @@
     retiring   : boolean;
     data       : ReadData;
     last_word  : Word;
+    finished   : boolean;
     entries    : Entries;
     assigned   : 0..3;
   begin
@@ -343,24 +354,43 @@
 
     -- update arbitration
     grant := false;
-    force := false;
-    if update.pending then
+    lost := false;
+    if update.pending & init_left = 0 then
       switch update.target
         case NODE:    used := node_read;
         case POINTER: used := point_read;
         case LIST:    used := list_read[update.level];
       end;
-      if !used then
-        grant := true;
-      elsif ECO_REVISION then
-        if update.losses = LOSS_LIMIT - 1 then
-          force := true;
-          update.losses := 0;
-        else
-          update.losses := update.losses + 1;
+      grant := !used | (forced & !FORCE_HOLDS);
+      lost := used & !grant;
+      if used & grant then
+        switch update.target
+          case NODE:    node_read := false;
+          case POINTER: point_read := false;
+          case LIST:    list_read[update.level] := false;
         end;
       end;
     end;
+    if forced & !grant then
+      error "forced cycle without the update's grant";
+    end;
+
+    -- loss counter: the 16th loss wraps to zero and forces the next cycle
+    force := false;
+    if ECO_REVISION & lost then
+      if loss_count = LOSS_LIMIT - 1 then
+        force := true;
+        loss_count := 0;
+      else
+        loss_count := loss_count + 1;
+      end;
+    else
+      loss_count := 0;
+    end;
+    forced := force;
+    if init_left > 0 then
+      init_left := init_left - 1;
+    end;
 
     -- compactor and hit FIFO (edge 9)
     retiring := false;
@@ -407,9 +437,11 @@
         list[l].output.word := list_word;
       end;
     end;
+    finished := false;
     if !full then
       if stage7.valid then
         last_word := beats(stage7) - 1;
+        finished := list_word = last_word;
         stage8.valid := true;
         stage8.tag := stage7.tag;
         stage8.word := list_word;
@@ -456,6 +488,10 @@
         undefine stage7;
         stage7.valid := false;
       end;
+    elsif finished then
+      -- A front hold without a further word leaves a bubble, as in the bank.
+      undefine stage7;
+      stage7.valid := false;
     end;
     load_hold(pointer, front);
 
@@ -535,7 +571,7 @@
     credit_out := popped;
 
     -- hold registers for the next cycle
-    full_hold := below | force;
+    full_hold := below | (force & FORCE_HOLDS);
     front_hold := full_hold |
                   (stage7.valid & list_word + 1 < beats(stage7));
 
@@ -565,25 +601,25 @@
 -- ---------------------------------------------------------------------------
 
 -- A posted write or an SRAM read reaches the bank's pending register.
+-- The register bus loads no update while the bank initializes.
 procedure post(target : Target);
 begin
   update.pending := true;
   update.target := target;
   if ECO_REVISION then
-    update.losses := 0;
     update.waited := 0;
   end;
 end;
 
 rule "node update posted"
-  !update.pending
+  !update.pending & init_left = 0
 ==>
 begin
   post(NODE);
 end;
 
 rule "pointer update posted"
-  !update.pending
+  !update.pending & init_left = 0
 ==>
 begin
   post(POINTER);
@@ -591,7 +627,7 @@
 
 ruleset level : Level do
   rule "list update posted"
-    !update.pending
+    !update.pending & init_left = 0
   ==>
   begin
     post(LIST);
@@ -609,6 +645,12 @@
 invariant "forced update within the loss limit"
   ECO_REVISION & update.pending -> update.waited <= LOSS_LIMIT;
 
+invariant "loss counter clear during initialization"
+  init_left > 0 -> (loss_count = 0 & !forced & !update.pending);
+
+invariant "loss counter clear while no update waits"
+  !update.pending -> loss_count = 0;
+
 -- The loss limit already bounds the wait in the ECO revision. In the base
 -- revision the steady workload breaks this property on purpose.
 liveness "every update completes"
--- a/model/model.mk
+++ b/model/model.mk
@@ -15,15 +15,20 @@
 # Each run names its source, its expected status line and, for a run that
 # must fail, the message of its counterexample.
 MODEL_RUNS := hit_order bank_pipeline_eco bank_pipeline_base \
-              bank_pipeline_watermark5
+              bank_pipeline_watermark5 bank_pipeline_select_only
 
-MODEL_STATUS_hit_order                := No error found.
-MODEL_STATUS_bank_pipeline_eco        := No error found.
-MODEL_STATUS_bank_pipeline_base       := 1 error(s) found.
-MODEL_STATUS_bank_pipeline_watermark5 := 1 error(s) found.
-
-MODEL_TRACE_bank_pipeline_base       := liveness property "every update completes" violated
-MODEL_TRACE_bank_pipeline_watermark5 := hit FIFO overflow
+MODEL_STATUS_hit_order                 := No error found.
+MODEL_STATUS_bank_pipeline_eco         := No error found.
+MODEL_STATUS_bank_pipeline_base        := 1 error(s) found.
+MODEL_STATUS_bank_pipeline_watermark5  := 1 error(s) found.
+MODEL_STATUS_bank_pipeline_select_only := 1 error(s) found.
+
+MODEL_TRACE_bank_pipeline_base         := liveness property "every update completes" violated
+MODEL_TRACE_bank_pipeline_watermark5   := hit FIFO overflow
+
+# Without the holds, the stage after the forced SRAM takes the update's row.
+# Which SRAM the search meets first varies with the threads.
+MODEL_TRACE_bank_pipeline_select_only  := takes the update
 
 # The base run lists every failing property, so that the starvation is
 # shown to be its only failure.
@@ -61,6 +66,9 @@
 $(MODEL_OUT)/bank_pipeline_watermark5.m: model/bank_pipeline.m | $(MODEL_OUT)
 	sed 's/^\(  WATERMARK *:\).*/\1 5;/' $< > $@
 
+$(MODEL_OUT)/bank_pipeline_select_only.m: model/bank_pipeline.m | $(MODEL_OUT)
+	sed 's/^\(  FORCE_HOLDS *:\).*/\1 false;/' $< > $@
+
 # -----------------------------------------------------------------------------
 # Verifiers and runs
 # -----------------------------------------------------------------------------
@@ -80,6 +88,7 @@
 $(MODEL_OUT)/bank_pipeline_eco.c: | $(MODEL_OUT)/hit_order.pass
 $(MODEL_OUT)/bank_pipeline_base.c: | $(MODEL_OUT)/bank_pipeline_eco.pass
 $(MODEL_OUT)/bank_pipeline_watermark5.c: | $(MODEL_OUT)/bank_pipeline_base.pass
+$(MODEL_OUT)/bank_pipeline_select_only.c: | $(MODEL_OUT)/bank_pipeline_watermark5.pass
 
 $(MODEL_OUT)/%.pass: $(MODEL_OUT)/%.log
 	grep -qF -- '$(MODEL_STATUS_$*)' $<
