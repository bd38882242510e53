--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -48,6 +48,17 @@
                 new profile [31:16] and after it [15:0]}
   10 COMMIT_TRIAL a PROF_COMMIT write of the sweep's profile and the CORR operation that follows it,
                 placed at the sweep's next offset from each other
+  11 CHAN_STATUS a CHAN_CMD write of the channel status operation, then reads of CHAN_RDATA_LO and
+                CHAN_RDATA_HI, with a[2:0] the expected status and b the channel in CHAN_ADDR; flags
+                bit 0 lets bits 1 and 2 follow the traffic (0 while no correlation of the channel is
+                pending), bit 1 places the access inside the update of the first of the a[15:8] CORR
+                operations that follow, bit 2 puts rst_n and bit 3 presetn at its minimum length
+                before it, so that the access starts in the first pclk cycle after the reset,
+                bit 4 disables the channel inside the update before the access, and bits 5 and 6
+                hold back the second of two CORR operations until after that disable: bit 5 lets
+                it be dropped before the access, and bit 6 places it at the head of the queue in
+                the cycle that ends with the update's last write-back and starts the access a[7:3]
+                cycles before that cycle
 """
 
 import argparse
@@ -64,7 +75,7 @@
 import trk_model  # noqa: E402
 
 TESTS = ("workload", "backpressure", "axi", "apb", "same_channel", "reset_clk", "reset_apb",
-         "reset_both", "profile_commit", "partition_major", "zero_gain")
+         "reset_both", "profile_commit", "partition_major", "zero_gain", "chan_status")
 
 # operations
 END = 0x00
@@ -84,6 +95,7 @@
 SWEEP = 0x0E
 COMMIT_SWEEP = 0x0F
 COMMIT_TRIAL = 0x10
+CHAN_STATUS = 0x11
 
 EXPECT_DROP = 0
 EXPECT_EXACT = 1
@@ -115,6 +127,16 @@
 OP_ENABLE = 2
 OP_DISABLE = 3
 OP_BULK = 4
+OP_CHAN_STATUS = 6
+
+# flags of CHAN_STATUS
+STATUS_TRAFFIC = 1
+STATUS_IN_UPDATE = 2
+STATUS_CLK_RESET = 4
+STATUS_APB_RESET = 8
+STATUS_DISABLE = 16
+STATUS_DROPPED = 32
+STATUS_EDGE = 64
 
 TABLE_END = 0x2000
 MASK32 = 0xFFFFFFFF
@@ -224,6 +246,33 @@
         self.array.disable(channel)
         self.enabled[channel] = False
 
+    def channel_status(self, channel):
+        self.select(channel, self.current_word())
+        self.apb_write(CHAN_CMD, OP_CHAN_STATUS)
+        self.channel_read = self.array.channel_status(channel)
+        self.check_channel_read()
+
+    def status_access(self, channel, flags=0, queued=False, in_flight=False, follow=(), lead=0):
+        """The CHAN_STATUS operation on the channel in CHAN_ADDR, with the correlations that follow it."""
+        if flags & STATUS_CLK_RESET:
+            self.pending_commands = 0
+            self.reset_model()
+        # the status word goes into the header once the model has seen the correlations
+        place = len(self.words)
+        self.emit(0)
+        behind = follow[1:] if flags & (STATUS_DROPPED | STATUS_EDGE) else ()
+        for word in follow[:len(follow) - len(behind)]:
+            self.correlate(word)
+        if flags & STATUS_DISABLE:
+            self.array.disable(channel)
+            self.enabled[channel] = False
+        for word in behind:
+            self.correlate(word)
+        status = self.array.channel_status(channel, queued, in_flight)
+        fields = (len(follow) << 8) | (lead << 3) | status
+        self.words[place] = header(CHAN_STATUS, flags, fields, channel)
+        self.channel_read = None if flags & STATUS_TRAFFIC else status
+
     def current_word(self):
         value = self.registers.get(CHAN_ADDR)
         return 0 if value is None else (value >> 16) & 7
@@ -693,8 +742,9 @@
     bench.write_word(7, 3, 0x7777)
     bench.read_word(7, 3)
     bench.write_word(7, 3, bench.array.read_word(8, 3))
-    for op in (5, 6, 7):
+    for op in (5, 7):
         bench.apb_write(CHAN_CMD, op, ERROR)
+    bench.channel_status(7)
 
     # channels in use, then dropped while disabled
     channels = list(range(0, 32))
@@ -790,6 +840,145 @@
     bench.end()
 
 
+# Leads of the status accesses before the cycle of the last write-back, which the crossing to clk turns
+# into status cycles on both sides of it. The delays before the correlation move that cycle against
+# pclk, because the access can only start at a pclk edge.
+EDGE_TRIALS = [(delay, lead) for delay in range(4) for lead in range(8, 12)]
+
+
+def two_epochs(stimulus, channel):
+    words = []
+    for _ in range(2):
+        words.append(stimulus.word(channel))
+        stimulus.next_epoch()
+    return words
+
+
+def make_chan_status(bench):
+    for channel in (0, 130, 511):
+        bench.channel_status(channel)
+    channels = list(range(32))
+    _, stimulus = setup(bench, channels)
+
+    # enable and disable, with the word field of CHAN_ADDR ignored
+    bench.select(9, 5)
+    bench.channel_status(9)
+    bench.disable(9)
+    bench.channel_status(9)
+    bench.enable(9)
+    bench.channel_status(9)
+    bench.channel_status(40)
+
+    # a word read loads both halves and the status clears the upper one, while a refused
+    # operation code leaves them, and only CHAN_CMD[2:0] counts
+    bench.read_word(9, 4)
+    for op in (5, 7, 0xFFFFFFFD, 0xFFFFFFFF):
+        bench.apb_write(CHAN_CMD, op, ERROR)
+        bench.check_channel_read()
+    bench.channel_status(9)
+    bench.read_word(9, 4)
+    bench.apb_write(CHAN_CMD, 0xFFFFFFF8 | OP_CHAN_STATUS)
+    bench.channel_read = bench.array.channel_status(9)
+    bench.check_channel_read()
+
+    # bulk initialization keeps every enable
+    bench.bulk_init(word7_of(0))
+    for channel in (9, 31, 32, 300):
+        bench.channel_status(channel)
+
+    # an update in flight, then a second correlation of its channel waiting behind one
+    bench.select(13, 0)
+    bench.status_access(13, STATUS_IN_UPDATE, in_flight=True, follow=[stimulus.word(13)])
+    stimulus.next_epoch()
+    bench.wait()
+    bench.channel_status(13)
+    bench.select(22, 0)
+    bench.status_access(22, STATUS_IN_UPDATE, queued=True, in_flight=True, follow=two_epochs(stimulus, 22))
+    bench.wait()
+    bench.channel_status(22)
+
+    # a channel disabled during its update, which runs to the end
+    bench.select(17, 0)
+    bench.status_access(17, STATUS_IN_UPDATE | STATUS_DISABLE, in_flight=True, follow=[stimulus.word(17)])
+    stimulus.next_epoch()
+    bench.wait()
+    bench.channel_status(17)
+    bench.enable(17)
+
+    # a correlation for the disabled channel behind that channel's own update, dropped at once
+    drops = bench.drops
+    bench.status_access(17, STATUS_IN_UPDATE | STATUS_DISABLE | STATUS_DROPPED, in_flight=True,
+                        follow=two_epochs(stimulus, 17))
+    bench.wait()
+    assert bench.drops == drops + 1
+    bench.apb_read(DROPS, bench.drops)
+    bench.channel_status(17)
+
+    # The same correlation reaches the head of the queue in the cycle whose edge writes the update's
+    # last word back, and the access is swept across that cycle.
+    for delay, lead in EDGE_TRIALS:
+        channel = 4 * delay + lead - 2
+        if not bench.enabled[channel]:
+            bench.enable(channel)
+        bench.select(channel, 0)
+        bench.delay(delay)
+        bench.status_access(channel, STATUS_IN_UPDATE | STATUS_DISABLE | STATUS_EDGE, in_flight=True,
+                            follow=two_epochs(stimulus, channel), lead=lead)
+        bench.wait()
+    bench.apb_read(DROPS, bench.drops)
+
+    # With cmd_ready low, partition 0 issues six updates, whose commands fill its command queue
+    # and the merge's two registers, and then holds four correlations in its queue. The next
+    # two wait in the router, where they are not counted.
+    held = [4 * index for index in range(14)]
+    queued = held[6:10]
+    target = held[8]
+    for channel in held:
+        if not bench.enabled[channel]:
+            bench.enable(channel)
+    bench.mode(0, 3)
+    bench.array.disable(target)
+    for channel in held:
+        bench.correlate(stimulus.word(channel))
+    stimulus.next_epoch()
+    bench.delay(600)
+    bench.apb_read(PART_STATUS, 0x4000, mask=0xFF00)
+    bench.disable(target)
+    for channel in held:
+        bench.select(channel, 0)
+        bench.status_access(channel, queued=channel in queued)
+    bench.write_word(target, 1, 0x2222, refused=True)
+    bench.mode(0, 0)
+    bench.wait()
+    for channel in held:
+        bench.channel_status(channel)
+
+    # statuses in the middle of two epochs of traffic, the second with cmd_ready random
+    busy = list(range(128))
+    for channel in busy + [128, 129]:
+        if not bench.enabled[channel]:
+            bench.enable(channel)
+    probes = [10, 128, 31, 41, 300, 62, 72, 129, 93, 104, 400, 124]
+    for cmd_policy in (0, 1):
+        bench.mode(0, cmd_policy)
+        stimulus.epoch_of(busy)
+        for channel in probes:
+            bench.select(channel, channel % 8)
+            bench.status_access(channel, STATUS_TRAFFIC)
+        bench.wait()
+    bench.mode(0, 0)
+    bench.apb_read(DROPS, bench.drops)
+
+    # presetn and then rst_n alone, each followed by the status operation in the first cycle
+    bench.read_word(9, 4)
+    bench.status_access(9, STATUS_APB_RESET)
+    bench.status_access(0, STATUS_CLK_RESET)
+    bench.check_status()
+    bench.enable(0)
+    bench.channel_status(0)
+    bench.end()
+
+
 def make_zero_gain(bench):
     channels = range(8)
     profiles = profile_set(bench.random)
@@ -1161,6 +1350,7 @@
     "profile_commit": make_profile_commit,
     "partition_major": make_partition_major,
     "zero_gain": make_zero_gain,
+    "chan_status": make_chan_status,
 }
 
 
--- a/tests/cases/apb.hex
+++ b/tests/cases/apb.hex
@@ -594,9 +594,13 @@
 0301002c00000000
 0000000000000005
 0301002c00000000
-0000000000000006
-0301002c00000000
 0000000000000007
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
 0300002000000000
 0000000000030000
 0300002c00000000
--- a/tests/cases/chan_status.hex
+++ b/tests/cases/chan_status.hex
@@ -0,0 +1,2170 @@
+// generated by python3 tests/gen_cases.py chan_status, not to be edited by hand
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000000082
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300002000000000
+00000000000001ff
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300010000000000
+0000000000000001
+0300010400000000
+0000000000000001
+0300010800000000
+0000000000000001
+0300010c00000000
+0000000000000009
+0300011000000000
+0000000000000038
+0300011400000000
+00000000000001c2
+0300011800000000
+0000000000035388
+0300004000000000
+0000000000000000
+0300010800000000
+0000000000000004
+0300010c00000000
+000000000000001c
+0300011000000000
+00000000000000a9
+0300011400000000
+0000000000000547
+0300011800000000
+000000000003aa5a
+0300004000000000
+0000000000000001
+0300010400000000
+0000000000000002
+0300010800000000
+000000000000000b
+0300010c00000000
+0000000000000054
+0300011000000000
+00000000000001fb
+0300011400000000
+0000000000000fd5
+0300011800000000
+0000000000033d1b
+0300004000000000
+0000000000000002
+0300010400000000
+0000000000000006
+0300010800000000
+0000000000000020
+0300010c00000000
+00000000000000fd
+0300011000000000
+00000000000005f0
+0300011400000000
+0000000000002f80
+0300011800000000
+0000000000039cce
+0300004000000000
+0000000000000003
+0300010400000000
+0000000000000012
+0300010800000000
+000000000000005f
+0300010c00000000
+00000000000002f8
+0300011000000000
+00000000000011d0
+0300011400000000
+0000000000008e7f
+0300011800000000
+000000000004e91b
+0300004000000000
+0000000000000004
+0300010400000000
+0000000000000035
+0300010800000000
+000000000000011d
+0300010c00000000
+00000000000008e8
+0300011000000000
+0000000000003570
+0300011400000000
+000000000001ab7d
+0300011800000000
+0000000000041ec4
+0300004000000000
+0000000000000005
+0300010000000000
+0000000000000004
+0300010400000000
+00000000000000a0
+0300010800000000
+0000000000000357
+0300010c00000000
+0000000000001ab8
+0300011000000000
+000000000000a04f
+0300011400000000
+0000000000050278
+0300011800000000
+0000000000048f32
+0300004000000000
+0000000000000006
+0300010000000000
+000000000000000c
+0300010400000000
+00000000000001e1
+0300010800000000
+0000000000000a05
+0300010c00000000
+0000000000005028
+0300011000000000
+000000000001e0ed
+0300011400000000
+00000000000f0769
+0300011800000000
+0000000000046ae5
+0300004000000000
+0000000000000007
+0300002400000000
+00000000c3000c00
+0300002800000000
+000000000000016b
+0300002c00000000
+0000000000000004
+0400003000000000
+ffffffff00000200
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000000000
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000001
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000002
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000003
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000004
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000005
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000006
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000007
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000008
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000009
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000000a
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000000b
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000000c
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000000d
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000000e
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000000f
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000010
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000011
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000012
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000013
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000014
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000015
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000016
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000017
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000018
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000019
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000001a
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000001b
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000001c
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000001d
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000001e
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000001f
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000050009
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002c00000000
+0000000000000003
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300002c00000000
+0000000000000002
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000050028
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000040009
+0300002c00000000
+0000000000000000
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000010
+0301002c00000000
+0000000000000005
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000010
+0301002c00000000
+0000000000000007
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000010
+0301002c00000000
+00000000fffffffd
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000010
+0301002c00000000
+00000000ffffffff
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000010
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002c00000000
+0000000000000000
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000010
+0300002c00000000
+00000000fffffffe
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002c00000000
+0000000000000004
+0400003000000000
+ffffffff000001e0
+0400003400000000
+ffffffff00000000
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+000000000004001f
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000040020
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300002000000000
+000000000004012c
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300002000000000
+000000000000000d
+110201050000000d
+0101000000000000
+068241b80cecb593
+06800650ed12f1cf
+0200004600000000
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000000016
+1102020700000016
+0101000000000000
+0b02829816413594
+0b000ae03b209f52
+0101000000000000
+0b01a91010f2b595
+0b7ff58e8dd9a356
+0200004600000000
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000000011
+1112010400000011
+0101000000000000
+0881886ff7fdb596
+08fffc15e27442db
+0200004600000000
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300002c00000000
+0000000000000002
+1132020400000011
+0101000000000000
+0881602ff68bb597
+088001edf68a845f
+0100000000000000
+08812a6ff553b598
+0200004600000000
+0400000800000000
+ffffffff00000001
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000000006
+0a00000000000000
+1152024400000006
+0101000000000000
+0300131ff32db599
+037ff9bbc86d34e6
+0100000000000000
+0300662ff8c7359a
+0200004600000000
+0300002000000000
+0000000000000007
+0a00000000000000
+1152024c00000007
+0101000000000000
+03804c780e8d359b
+0380071c7a15546e
+0100000000000000
+03808f000ff9359c
+0200004600000000
+0300002000000000
+0000000000000008
+0a00000000000000
+1152025400000008
+0101000000000000
+047f4db8111bb59d
+0400085c581913f6
+0100000000000000
+047f71281324b59e
+0200004600000000
+0300002000000000
+0000000000000009
+0a00000000000000
+1152025c00000009
+0101000000000000
+04826617fb61b59f
+04fffdbe17793aff
+0100000000000000
+04825d47f9c735a0
+0200004600000000
+0300002000000000
+000000000000000a
+0a00000100000000
+115202440000000a
+0101000000000000
+057f32201e82b5a1
+05000ee922acb906
+0100000000000000
+057f018020fab5a2
+0200004600000000
+0300002000000000
+000000000000000b
+0a00000100000000
+1152024c0000000b
+0101000000000000
+05812bf02f0135a3
+058016f8c044e60e
+0100000000000000
+05804e5031c235a4
+0200004600000000
+0300002000000000
+000000000000000c
+0a00000100000000
+115202540000000c
+0101000000000000
+067df0582e17b5a5
+06001686a2c39016
+0100000000000000
+067d98e02a93b5a6
+0200004600000000
+0300002000000000
+000000000000000d
+0a00000100000000
+1152025c0000000d
+0101000000000000
+0681c5081ac8b5a7
+06fff9cab5e9769f
+0100000000000000
+0681bac018fbb5a8
+0200004600000000
+0300002000000000
+000000000000000e
+0a00000200000000
+115202440000000e
+0101000000000000
+077f14d00a4735a9
+07000505d18f10a6
+0100000000000000
+077f049809dab5aa
+0200004600000000
+0300002000000000
+000000000000000f
+0a00000200000000
+1152024c0000000f
+0101000000000000
+0780504fec25b5ab
+07fff64c16e2e62e
+0100000000000000
+07ffff87ebbab5ac
+0200004600000000
+0300002000000000
+0000000000000010
+0a00000200000000
+1152025400000010
+0101000000000000
+087f7fcfd1bfb5ad
+087fe96554bc3436
+0100000000000000
+087ec9f7d1f835ae
+0200004600000000
+0300002000000000
+0000000000000011
+0300002c00000000
+0000000000000002
+0a00000200000000
+1152025c00000011
+0101000000000000
+08803b6fef0d35af
+08fff9426f6d77bf
+0100000000000000
+08804fffeadfb5b0
+0200004600000000
+0300002000000000
+0000000000000012
+0a00000300000000
+1152024400000012
+0101000000000000
+097ee4a8233735b1
+09001135cc339ec6
+0100000000000000
+097ecc90143735b2
+0200004600000000
+0300002000000000
+0000000000000013
+0a00000300000000
+1152024c00000013
+0101000000000000
+09fe6c682d0035b3
+098015fe0a41f6ce
+0100000000000000
+09fe38202ab3b5b4
+0200004600000000
+0300002000000000
+0000000000000014
+0a00000300000000
+1152025400000014
+0101000000000000
+0a7ffb0ff2dbb5b5
+0a7ff993b4ecbc56
+0100000000000000
+0a7f4e4ff700b5b6
+0200004600000000
+0300002000000000
+0000000000000015
+0a00000300000000
+1152025c00000015
+0101000000000000
+0a81ba403004b5b7
+0a80177792c662de
+0100000000000000
+0a80e1f82db3b5b8
+0200004600000000
+0400000800000000
+ffffffff00000011
+0300002000000000
+0000000000000008
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000000c
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000010
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000014
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000020
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000024
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000028
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000000002c
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000030
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000000034
+0300002c00000000
+0000000000000002
+0900000300000000
+0101000000000000
+0000af37da9db5b9
+007fedbab84933e6
+0101000000000000
+027e7778280b35b9
+02001391dabab266
+0101000000000000
+04009940152fb5b9
+0400009dda7210e6
+0101000000000000
+067d4787dfaeb5b9
+060000ec3ad91fe6
+0101000000000000
+087e188fe08cb5b9
+080002df612dd966
+0101000000000000
+0a7fbd0ff0a035b9
+0a7ff37077f4f5e6
+0101000000000000
+0c7e41081f7135b9
+0c000f5db22e16e6
+0101000000000000
+0e7f4a880b6f35b9
+0e0005967a90c2e6
+0100000000000000
+10005c7fe48935b9
+0101000000000000
+127fe01824ec35b9
+1200120b5e361f66
+0101000000000000
+1400ba1812a035b9
+1400091a361b4d66
+0101000000000000
+167f9137f628b5b9
+167ffb30acf19366
+0101000000000000
+1801fa88182cb5b9
+18000bd06fa36f66
+0101000000000000
+1a7d78e7eee935b9
+1a7ff7a5db66f366
+0a00025800000000
+0400001000000000
+0000ff0000004000
+0300002000000000
+0000000000000020
+0300002c00000000
+0000000000000003
+0300002000000000
+0000000000000000
+1100000100000000
+0300002000000000
+0000000000000004
+1100000100000004
+0300002000000000
+0000000000000008
+1100000100000008
+0300002000000000
+000000000000000c
+110000010000000c
+0300002000000000
+0000000000000010
+1100000100000010
+0300002000000000
+0000000000000014
+1100000100000014
+0300002000000000
+0000000000000018
+1100000300000018
+0300002000000000
+000000000000001c
+110000030000001c
+0300002000000000
+0000000000000020
+1100000200000020
+0300002000000000
+0000000000000024
+1100000300000024
+0300002000000000
+0000000000000028
+1100000100000028
+0300002000000000
+000000000000002c
+110000010000002c
+0300002000000000
+0000000000000030
+1100000100000030
+0300002000000000
+0000000000000034
+1100000100000034
+0300002000000000
+0000000000010020
+0300002400000000
+0000000000002222
+0300002800000000
+0000000000000000
+0301002c00000000
+0000000000000001
+0900000000000000
+0200004600000000
+0300002000000000
+0000000000010000
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010004
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010008
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+000000000001000c
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010010
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010014
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010018
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+000000000001001c
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010020
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000000
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010024
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010028
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+000000000001002c
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010030
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010034
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0300002000000000
+0000000000010006
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010007
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010009
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001000a
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001000b
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001000d
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001000e
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001000f
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010011
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010012
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010013
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010015
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010020
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010021
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010022
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010023
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010025
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010026
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010027
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010029
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001002a
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001002b
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001002d
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001002e
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001002f
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010031
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010032
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010033
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010035
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010036
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010037
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010038
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010039
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001003a
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001003b
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001003c
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001003d
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001003e
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001003f
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010040
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010041
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010042
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010043
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010044
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010045
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010046
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010047
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010048
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010049
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001004a
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001004b
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001004c
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001004d
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001004e
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001004f
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010050
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010051
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010052
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010053
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010054
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010055
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010056
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010057
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010058
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010059
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001005a
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001005b
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001005c
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001005d
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001005e
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001005f
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010060
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010061
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010062
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010063
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010064
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010065
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010066
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010067
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010068
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010069
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001006a
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001006b
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001006c
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001006d
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001006e
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001006f
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010070
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010071
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010072
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010073
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010074
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010075
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010076
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010077
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010078
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010079
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001007a
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001007b
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001007c
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001007d
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001007e
+0300002c00000000
+0000000000000002
+0300002000000000
+000000000001007f
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010080
+0300002c00000000
+0000000000000002
+0300002000000000
+0000000000010081
+0300002c00000000
+0000000000000002
+0900000000000000
+0101000000000000
+00004ee7e687b5ba
+007ffc086199bdea
+0101000000000000
+00809057f77ab5ba
+00fffbd5dc7382ea
+0101000000000000
+01013300291735ba
+01001414d4bc3b6a
+0101000000000000
+0180d7f0090f35ba
+0180046d568d476a
+0101000000000000
+027e9f6821b435ba
+027ff8afdc4fa06a
+0101000000000000
+02ff8ea0352ab5ba
+028019fbb44deeea
+0101000000000000
+03009c9ffdaeb5ba
+037fffb6178ac1ea
+0101000000000000
+0381583ff99335ba
+03fff773a2e3d26a
+0101000000000000
+0400e49813c6b5ba
+04000017977ee16a
+0101000000000000
+048028a7ce9f35ba
+04ffdffa4f4a716b
+0101000000000000
+057fba57e1f835ba
+050023aa2a25576a
+0101000000000000
+05fc84e8019db5ba
+05fff21c6dbdab6a
+0101000000000000
+067dee1fd52935ba
+06001c263e38daea
+0101000000000000
+06807e20200735ba
+06800b048924746a
+0101000000000000
+077f8617eef6b5ba
+070002cb43fbfd6a
+0101000000000000
+07ff71efe3b9b5ba
+07fff708000152eb
+0101000000000000
+087cca67e608b5ba
+087ff146d1dafdea
+0101000000000000
+08ffe2a7f19935ba
+08fff79b29fb9e6b
+0101000000000000
+097df168089bb5ba
+090006217b6c0fea
+0101000000000000
+09fd6c9019ccb5ba
+09fff5cf1346166a
+0101000000000000
+0a7f5698001a35ba
+0a7fef80c377816a
+0101000000000000
+0a8006582d8235ba
+0a8014d0c1fb39ea
+0101000000000000
+0b7e174014dab5ba
+0b7ffbb9e00cfe6a
+0101000000000000
+0bff1e7007b435ba
+0b8003c3c08b4aea
+0101000000000000
+0c7e9a382344b5ba
+0c7ff96090d86e6a
+0101000000000000
+0c805e9fedb435ba
+0cfff70ed7e52e6a
+0101000000000000
+0d00c2afd836b5ba
+0d7fec8e28c5ae6a
+0101000000000000
+0d8089cfd6e435ba
+0dffebe8ba43bdea
+0101000000000000
+0e7f7bf008c1b5ba
+0e000d9c5f0e6fea
+0101000000000000
+0e80ac1803fcb5ba
+0e8001f2bc85d86b
+0101000000000000
+0f007a27ec30b5ba
+0f7ff65176e2f66a
+0101000000000000
+0f811d7812f635ba
+0f8009443d9bcb6a
+0101000000000000
+107fd69ff48bb5ba
+107ffa66d5ef35ea
+0101000000000000
+108011380b76b5ba
+1080059a2510cdea
+0101000000000000
+11008c07f7d935ba
+117ffc040b740d6a
+0101000000000000
+1180f4aff315b5ba
+11fff9b00ded11ea
+0101000000000000
+12003e2024b3b5ba
+127ffbbf6657e0ea
+0101000000000000
+12ffdd58128eb5ba
+12800911a89b33ea
+0101000000000000
+137eab07fefeb5ba
+137fff8227fe86ea
+0101000000000000
+13811b082ac4b5ba
+138014e6bc3eb0ea
+0101000000000000
+14011a60096fb5ba
+147ffbae4467d96a
+0101000000000000
+14804be00ec8b5ba
+148007398e15abea
+0101000000000000
+15010167ff5935ba
+157fffae62ff0b6b
+0101000000000000
+158056b824d2b5ba
+158011fee835f9ea
+0101000000000000
+167f0a87f20135ba
+167fecae9f65e5ea
+0101000000000000
+16fd269ff5a0b5ba
+16fffaee35f0cbea
+0101000000000000
+1700d51ffc2d35ba
+177ffe218bfa656b
+0101000000000000
+17ff4807ceb635ba
+17ffe7e959b7c0ea
+0101000000000000
+18020fa014c635ba
+187ff17d58d0a1ea
+0101000000000000
+18802c100c9035ba
+18800623b8126a6a
+0101000000000000
+197f98d00a8f35ba
+19000529018f7a6a
+0101000000000000
+198049c7e5adb5ba
+19fff322c5596aea
+0101000000000000
+1a7dcaa7e5c035ba
+1a7fe105a2d74aea
+0101000000000000
+1a823a77cf26b5ba
+1affe82054b8656a
+0101000000000000
+1b00d70fecf4b5ba
+1b7ff6b140e415ea
+0101000000000000
+1b810f9ffff4b5ba
+1bfffffa61ffef6b
+0101000000000000
+1c01ff88219d35ba
+1c00106d6cb145ea
+0101000000000000
+1cfe9957fee735ba
+1cffff76abfe646a
+0101000000000000
+1d02b81015af35ba
+1d000a98e01fc96b
+0101000000000000
+1dfe7fe82b4235ba
+1d80152411bf68ea
+0101000000000000
+1e00f437f55ab5ba
+1e7ffacbfff0656a
+0101000000000000
+1e8045381b3135ba
+1e800d49f827dbea
+0101000000000000
+1f02fb20057035ba
+1f0002a84b87f8eb
+0101000000000000
+1f8225afdafb35ba
+1fffede86ac9bcea
+0101000000000000
+2000c097e250b5ba
+207ff17dfc547cea
+0101000000000000
+20fde4cffe7eb5ba
+20ffff43997dcb6a
+0101000000000000
+217f02a7fa1bb5ba
+217ffd1ec4f75d6a
+0101000000000000
+21809507ef0535ba
+21fff7b38a671c6a
+0101000000000000
+2200c74003a335ba
+220001c6ff0554eb
+0101000000000000
+22802c482619b5ba
+2280129eb7b7d96a
+0101000000000000
+23033f57ec5735ba
+237ff66447e32eeb
+0101000000000000
+2380f447f2b0b5ba
+23fff97eb16c7d6a
+0101000000000000
+247ecaa7ff0bb5ba
+247fff8882fe99ea
+0101000000000000
+24ffdfa7f81fb5ba
+24fffc267ff4746a
+0101000000000000
+2500b017f2e5b5ba
+257ff998986ccb6a
+0101000000000000
+25ff695ff9efb5ba
+25fffd0944771cea
+0101000000000000
+2602a227fee1b5ba
+267fff73fbfe5c6b
+0101000000000000
+26fd89b7ecfe35ba
+26fff6b5e5e423ea
+0101000000000000
+27002cd80d7d35ba
+270006978b93c5ea
+0101000000000000
+2780d1800ccdb5ba
+27800641c692c46a
+0101000000000000
+287f43a81a6935ba
+28000ce839a6b6ea
+0101000000000000
+28829267f489b5ba
+28fffa65db6f32eb
+0101000000000000
+297fb84ff65e35ba
+297ffb4ad271e1ea
+0101000000000000
+29fe7cffecf3b5ba
+29fff6b0c3e4146a
+0101000000000000
+2a008658148b35ba
+2a000a0a2b9e1cea
+0101000000000000
+2affd1982038b5ba
+2a800fbf322f3b6a
+0101000000000000
+2b7fc6f80d20b5ba
+2b00066a57133e6a
+0101000000000000
+2bff26a7f7c3b5ba
+2bfffbf989f3edea
+0101000000000000
+2c7f9518189cb5ba
+2c000c072ba413ea
+0101000000000000
+2c80c2c005aab5ba
+2c8002c4e2884e6b
+0101000000000000
+2d040fa0031fb5ba
+2d000186bb04946b
+0101000000000000
+2d816d37d9b835ba
+2dffed4a8f47e36a
+0101000000000000
+2e7f8a200da135ba
+2e0006a92393fa6a
+0101000000000000
+2e8248a7dc7ab5ba
+2effeea3d6cbeeea
+0101000000000000
+2f00b4700ee8b5ba
+2f0007493195daea
+0101000000000000
+2f807367f786b5ba
+2ffffbdbba73946a
+0101000000000000
+307f2d27cd12b5ba
+307fe71c553559ea
+0101000000000000
+3081a5a801db35ba
+308000e82402b8eb
+0101000000000000
+3101dbb8056335ba
+310002a1f187e5eb
+0101000000000000
+31fef95035c235ba
+31801a45bececcea
+0101000000000000
+32009c802fbeb5ba
+320017555cc5fc6a
+0101000000000000
+32fc7e400c9d35ba
+3280062a12927d6a
+0101000000000000
+33006ae80d4d35ba
+3300068016137f6a
+0101000000000000
+338169e80cc1b5ba
+3380063be912b2ea
+0101000000000000
+347dc1a802c5b5ba
+3400015abf04106a
+0101000000000000
+3480fcc7f70435ba
+34fffb9bf2f2d4ea
+0101000000000000
+357f397808fdb5ba
+35000464c90d2dea
+0101000000000000
+35fffe980ab635ba
+3580053c110fb3ea
+0101000000000000
+367f5037fa2735ba
+367ffd2463f76dea
+0101000000000000
+3680a737fe76b5ba
+36ffff3fb0fdbf6b
+0101000000000000
+370126e00b6eb5ba
+370005963c10c1ea
+0101000000000000
+378010682972b5ba
+378014418cbcc16a
+0101000000000000
+3801bc37e9e135ba
+387ff530635f936a
+0101000000000000
+38fe4dfff61d35ba
+38fffb2b0e71826a
+0101000000000000
+397ecccff8e1b5ba
+397ffc854ff590ea
+0101000000000000
+39feebc807a235ba
+398003baf50b306a
+0101000000000000
+3a024f98209335ba
+3a000feb6c2fbfea
+0101000000000000
+3a8224200c0eb5ba
+3a8005e46e11aceb
+0101000000000000
+3b004e37ed8e35ba
+3b7ff6fc45e4f6ea
+0101000000000000
+3b80064fefefb5ba
+3bfff8262568746a
+0101000000000000
+3c02d6efec47b5ba
+3c7ff65cb4e3186b
+0101000000000000
+3cff2ac0101835ba
+3c8007dd8597976a
+0101000000000000
+3d002aa8171bb5ba
+3d000b4b0421df6a
+0101000000000000
+3dfee7e00bf0b5ba
+3d8005d5c49180ea
+0101000000000000
+3e00e91803a5b5ba
+3e0001c8380558eb
+0101000000000000
+3efd3f800b2c35ba
+3e800575bc10606a
+0101000000000000
+3f01a2eff58c35ba
+3f7ffae430f0adeb
+0101000000000000
+3f8238700ba1b5ba
+3f8005af29110ceb
+0300002000000000
+000000000002000a
+110100010000000a
+0300002000000000
+0000000000000080
+1101000100000080
+0300002000000000
+000000000007001f
+110100010000001f
+0300002000000000
+0000000000010029
+1101000100000029
+0300002000000000
+000000000004012c
+110100000000012c
+0300002000000000
+000000000006003e
+110100010000003e
+0300002000000000
+0000000000000048
+1101000100000048
+0300002000000000
+0000000000010081
+1101000100000081
+0300002000000000
+000000000005005d
+110100010000005d
+0300002000000000
+0000000000000068
+1101000100000068
+0300002000000000
+0000000000000190
+1101000000000190
+0300002000000000
+000000000004007c
+110100010000007c
+0200004600000000
+0900000100000000
+0101000000000000
+000062f7dcde35bb
+00000d0eb5a3ff6e
+0101000000000000
+00803e0001f335bb
+00fffed46b0563ee
+0101000000000000
+010125a02b1cb5bb
+010009096dec1fee
+0101000000000000
+0180b9000950b5bb
+01800277cd7c79ef
+0101000000000000
+027e8fc01fa2b5bb
+02000aa39725c2ee
+0101000000000000
+02ffe3c82f6eb5bb
+02802519cc94006e
+0101000000000000
+0300de87fdc9b5bb
+030003dcb108f6ee
+0101000000000000
+03813c77fee835bb
+03fffb36f6881f6e
+0101000000000000
+040022e017f035bb
+040004e6298cdd6e
+0101000000000000
+04ffe397d4c0b5bb
+04ffe2913385826e
+0101000000000000
+057ff7e7dcf135bb
+050011891659766e
+0101000000000000
+05fc5a5ff68e35bb
+05fffdd3ea9891ee
+0101000000000000
+067dba6fd09635bb
+0600128e60e7766e
+0101000000000000
+068090d0259f35bb
+0680008aede49aee
+0101000000000000
+077fcfcfeb1db5bb
+077ffd58b4f447ee
+0101000000000000
+07ff2357e9dbb5bb
+07fff92e81049e6f
+0101000000000000
+087d3d47eb6635bb
+080001cec42ad1ee
+0101000000000000
+08ff570ff6c7b5bb
+08fff61209fb146f
+0101000000000000
+097e326809b435bb
+090007fd7503efee
+0101000000000000
+09fdc3181b9eb5bb
+09800cd7573040ee
+0101000000000000
+0a7f19a7fcd235bb
+0a7ff35e658a786e
+0101000000000000
+0aff55082f60b5bb
+0a801ff9f7174cee
+0101000000000000
+0b7e1bd01815b5bb
+0b0006615c9bbdee
+0101000000000000
+0bff7628060a35bb
+0b800af4bc8cf06e
+0101000000000000
+0c7e73602c2935bb
+0c0012fdc9362a6e
+0101000000000000
+0cffe55fe6ffb5bb
+0cfff93b7d03ea6f
+0101000000000000
+0d004417d802b5bb
+0d7fffa4da225aee
+0101000000000000
+0d8084bfd55a35bb
+0dfffbc2ad9c876e
+0101000000000000
+0e7febe01073b5bb
+0e0006e49d71826e
+0101000000000000
+0e8074c00bc635bb
+0e8007bed78a6eef
+0101000000000000
+0f7fefb7f75435bb
+0f7ff7a10e025cef
+0101000000000000
+0f80eab00bbeb5bb
+0ffffd5bf06a92ee
+0101000000000000
+100039fff000b5bb
+107ff78f857ae3ef
+0101000000000000
+10808ae00a92b5bb
+10800385037c40ef
+0101000000000000
+110087fffb2635bb
+117ffdd00a833c6f
+0101000000000000
+1180b2cfefb2b5bb
+11fffd4e720683ef
+0101000000000000
+12002738274fb5bb
+127ffe948d0605ee
+0101000000000000
+12800e10088fb5bb
+1280073f08fcb86f
+0101000000000000
+137ef667f643b5bb
+137ff79565f1bdee
+0101000000000000
+1381b0701edfb5bb
+138017c93b852fee
+0101000000000000
+140178a80ef035bb
+147ffe4e2105a36e
+0101000000000000
+14ffc2601362b5bb
+14800bf299887f6f
+0101000000000000
+1501104004abb5bb
+150003bfa107526f
+0101000000000000
+15808e4026aa35bb
+15fffbe1bcd834ee
+0101000000000000
+167f42200338b5bb
+167feb1c0cfc9dee
+0101000000000000
+16fda147f700b5bb
+16ffe1eded5303ee
+0101000000000000
+1700b1affdf1b5bb
+177fff95c2829def
+0101000000000000
+17feae67d38035bb
+17fff54a1598146e
+0101000000000000
+1801c00010fc35bb
+180001cdff228aee
+0101000000000000
+188061c80a2e35bb
+188004ae527d5fef
+0101000000000000
+197f4378094635bb
+19000fa43c92dc6e
+0101000000000000
+198076afee5eb5bb
+19800013819749ee
+0101000000000000
+1a7d71d7e60535bb
+1a7fee66a79c336e
+0101000000000000
+1a820777db64b5bb
+1affd31fe8da376e
+0101000000000000
+1b013b1fef26b5bb
+1b0006f3891d426e
+0101000000000000
+1b811fc00268b5bb
+1b8001b4b3831c6f
+0101000000000000
+1c01a6801f98b5bb
+1c7ffc44eddbb9ee
+0101000000000000
+1cfec15ffba735bb
+1cfffb238e78386e
+0101000000000000
+1d031f980cce35bb
+1d7fe915fac3b36f
+0101000000000000
+1dfec69027de35bb
+1dfffb9cbfd20f6e
+0101000000000000
+1e010817f92a35bb
+1e00022e270d49ee
+0101000000000000
+1effc4b0256835bb
+1efff850145a416e
+0101000000000000
+1f02bc980fbdb5bb
+1f7ffd4692f6516f
+0101000000000000
+1f8297ffd8de35bb
+1ffffaa6c316ef6e
+0101000000000000
+2001099fe26935bb
+200008511fa9136e
+0101000000000000
+20fe1ac006e435bb
+208000deac02e46e
+0101000000000000
+217ebe37f27b35bb
+217fed8d50e3fd6e
+0101000000000000
+21811e9ff20ab5bb
+218004c7b617896e
+0101000000000000
+22006ea806e9b5bb
+220004aed7853aef
+0101000000000000
+22801f98277bb5bb
+22fffbc97356e96e
+0101000000000000
+2302f9efecf0b5bb
+23001888cb3d706f
+0101000000000000
+2380e7d7f1ceb5bb
+23800052e88c4a6e
+0101000000000000
+247f0eaffed135bb
+247ffd9e6b7c8e6e
+0101000000000000
+24ff8e07f6b935bb
+24fff3da46f1126e
+0101000000000000
+2500828ff4f435bb
+257ffca5f2857eef
+0101000000000000
+25ff0d4ffbb5b5bb
+25fff47e0370a0ee
+0101000000000000
+260253bffd87b5bb
+26000057938199ef
+0101000000000000
+26fdef97f2f835bb
+26ffe3302adcdfee
+0101000000000000
+270036600ae1b5bb
+270006624bffa06f
+0101000000000000
+2780bed00bedb5bb
+2780012f96f6dfef
+0101000000000000
+287f77c819a735bb
+280001bf7d6beb6e
+0101000000000000
+288296fff6fbb5bb
+288010bde0a8356f
+0101000000000000
+297fa2a7ec7135bb
+297fefa95feb136e
+0101000000000000
+29fe3817f066b5bb
+29ffe64d13e2836e
+0101000000000000
+2a006418161a35bb
+2a00000d13ee06ee
+0101000000000000
+2affc5f83136b5bb
+2affedfed643446e
+0101000000000000
+2b7fe1e00df9b5bb
+2b000ab49107b7ef
+0101000000000000
+2bff3737f87ab5bb
+2bfff20825ee1cee
+0101000000000000
+2c7f610018bcb5bb
+2c0004b832f2d8ef
+0101000000000000
+2c814d5ffb74b5bb
+2cfff8702a6d696f
+0101000000000000
+2d037fa002ceb5bb
+2d7ff881756fc4ef
+0101000000000000
+2d80f277d3c135bb
+2d8001aa33a4aa6e
+0101000000000000
+2e7fdb800b9335bb
+2e000a53448697ee
+0101000000000000
+2e8229c7d0ec35bb
+2e80070574abe06e
+0101000000000000
+2f00b2e807d4b5bb
+2f0000480bf365ee
+0101000000000000
+2f804417fe4635bb
+2ffffd38670273ef
+0101000000000000
+307f0757d54db5bb
+307fec7f6789b2ee
+0101000000000000
+308145bffb53b5bb
+30fffb3d47f5cdef
+0101000000000000
+3101b28806a2b5bb
+317ffd5ce7f6846f
+0101000000000000
+31ff14303017b5bb
+31801f133a88a2ee
+0101000000000000
+3200c5302df5b5bb
+32001bddce0826ee
+0101000000000000
+32fd0a9009b835bb
+328025dbfdb907ee
+0101000000000000
+3300a6800a2eb5bb
+33000192caf7226e
+0101000000000000
+33818fb80f2c35bb
+33fff97ab4690cee
+0101000000000000
+347dff48070cb5bb
+34000beb1e13026e
+0101000000000000
+3481071ff82935bb
+348000c5bb094b6f
+0101000000000000
+357fc2d0083d35bb
+35000a313c8a6f6e
+0101000000000000
+35802fe80d29b5bb
+3580083bcf85656f
+0101000000000000
+367f3d0ff8eb35bb
+367ff4494e70116e
+0101000000000000
+36804730001235bb
+36ffffc33400ecef
+0101000000000000
+3700f6d80589b5bb
+377ffdc490f1ee6e
+0101000000000000
+3780586826a9b5bb
+37800555ae65266e
+0101000000000000
+380166c7ed45b5bb
+3800091d3ba3daee
+0101000000000000
+38fe849ffa0935bb
+38ffeb5112637aee
+0101000000000000
+397e9727fcc035bb
+397ff0babc6ac96e
+0101000000000000
+39ff31f011aeb5bb
+398012ff251b786e
+0101000000000000
+3a01e69027b6b5bb
+3a7ff48201ceac6e
+0101000000000000
+3a81beb0082b35bb
+3afff6a77964946f
+0101000000000000
+3b001817ee5035bb
+3b7ffa7436063e6f
+0101000000000000
+3bff99c7f49835bb
+3bfff36a32f77c6e
+0101000000000000
+3c02b3cfee6cb5bb
+3c0015b842386d6f
+0101000000000000
+3cff32c81db535bb
+3c80115d441117ef
+0101000000000000
+3d00a1d817b435bb
+3d7ffbb907e3fb6e
+0101000000000000
+3dfe24b0078fb5bb
+3d801b058fa61f6e
+0101000000000000
+3e00818006cb35bb
+3e0004506d848eef
+0101000000000000
+3efcf3e8071bb5bb
+3e8024e6feb893ee
+0101000000000000
+3f01accff3e2b5bb
+3f00060b9394126f
+0101000000000000
+3f8204200b79b5bb
+3ffff569b062b8ef
+0300002000000000
+000000000002000a
+110100010000000a
+0300002000000000
+0000000000000080
+1101000100000080
+0300002000000000
+000000000007001f
+110100010000001f
+0300002000000000
+0000000000010029
+1101000100000029
+0300002000000000
+000000000004012c
+110100000000012c
+0300002000000000
+000000000006003e
+110100010000003e
+0300002000000000
+0000000000000048
+1101000100000048
+0300002000000000
+0000000000010081
+1101000100000081
+0300002000000000
+000000000005005d
+110100010000005d
+0300002000000000
+0000000000000068
+1101000100000068
+0300002000000000
+0000000000000190
+1101000000000190
+0300002000000000
+000000000004007c
+110100010000007c
+0200004600000000
+0900000000000000
+0400000800000000
+ffffffff00000012
+0300002000000000
+0000000000040009
+0300002c00000000
+0000000000000000
+0400003000000000
+ffffffff71f187d8
+0400003400000000
+ffffffff00000002
+1108000100000009
+1104000000000000
+0400000400000000
+ffffffff00000000
+0400000800000000
+ffffffff00000000
+0400001000000000
+ffffffff00000000
+0400001400000000
+ffffffff00000000
+0400001800000000
+ffffffff00000000
+0400001c00000000
+ffffffff00000000
+0300002c00000000
+0000000000000002
+0300002c00000000
+0000000000000006
+0400003000000000
+ffffffff00000001
+0400003400000000
+ffffffff00000000
+0200004600000000
+0000000000000122
