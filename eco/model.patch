diff --git a/model/frl_model.py b/model/frl_model.py
index 5b0918f..50196f2 100644
--- a/model/frl_model.py
+++ b/model/frl_model.py
@@ -161,9 +161,10 @@ class Scenario:
 # Flow bank
 
 class Bank:
-    def __init__(self, index, scenario):
+    def __init__(self, index, scenario, halve_window=False):
         self.index = index
         self.scenario = scenario
+        self.halve_window = halve_window
         self.tarpit_window = 0x400
         self.retry_limit = 3
         self.age_tick = 0
@@ -360,7 +361,7 @@ class Bank:
                 self.queue_release(time, slot, bucket)
                 self.respond(index, TARPIT, 3)
             else:
-                entry.window = 0
+                entry.window = entry.window >> 1 if self.halve_window else 0
                 self.respond(index, TARPIT, 0, (entry.expected, entry.own, entry.window))
         else:
             self.respond(index, TARPIT, 0, (entry.expected, entry.own, entry.window))
@@ -656,10 +657,12 @@ class Job:
 # The whole block
 
 class Block:
-    def __init__(self, scenario=None, bounds=None):
+    """With halve_window, a retransmission halves the window instead of setting it to 0 (the ECO)."""
+
+    def __init__(self, scenario=None, bounds=None, halve_window=False):
         self.scenario = scenario or Scenario()
         self.bounds = bounds or AckBounds()
-        self.banks = [Bank(index, self.scenario) for index in range(4)]
+        self.banks = [Bank(index, self.scenario, halve_window) for index in range(4)]
         self.control = 1
         self.job_timeout = 64
         self.registers = {hop: {} for hop in range(6)}
diff --git a/model/generate.py b/model/generate.py
index 1897a87..f0eb1f4 100644
--- a/model/generate.py
+++ b/model/generate.py
@@ -92,6 +92,8 @@ class Setup:
 # A case
 
 class Case:
+    halve_window = False
+
     def __init__(self, name, seed, bounds=None):
         self.name = name
         self.random = random.Random(seed)
@@ -112,7 +114,7 @@ class Case:
     # Traffic
 
     def begin(self):
-        self.block = Block(self.generating, self.bounds)
+        self.block = Block(self.generating, self.bounds, self.halve_window)
         self.config_lines = self.block.apply_config(self.setup.operations)
         for bank, bucket in self.assumed:
             self.block.assume_full(bank, bucket)
@@ -147,7 +149,7 @@ class Case:
     # Results
 
     def replay(self, scenario):
-        block = Block(scenario, self.bounds)
+        block = Block(scenario, self.bounds, self.halve_window)
         block.apply_config(self.setup.operations)
         for bank, bucket in self.assumed:
             block.assume_full(bank, bucket)
@@ -322,7 +324,7 @@ class Steps:
 
     def __init__(self, seed):
         self.random = random.Random(seed)
-        self.block = Block()
+        self.block = Block(halve_window=Case.halve_window)
         self.time = 0
         self.shadow = {}
         self.values = {}
@@ -1222,7 +1224,10 @@ def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("names", nargs="*", help="cases to write (default: all)")
     parser.add_argument("--root", default=ROOT, help="project root")
+    parser.add_argument("--halve-window", action="store_true",
+                        help="the tarpit window ECO: each retransmission halves the window")
     arguments = parser.parse_args()
+    Case.halve_window = arguments.halve_window
     names = arguments.names or list(CASES)
     total = 0
     for name in names:
diff --git a/model/test_model.py b/model/test_model.py
index 01b7826..ad2bdb3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -15,9 +15,9 @@ from traffic import Flow
 BYTE = 1024
 
 
-def block_with(profiles, buckets=(), wait=5000):
+def block_with(profiles, buckets=(), wait=5000, halve_window=False):
     """A block configured by ring writes: profiles[(bank, index)] and bucket entries."""
-    block = Block()
+    block = Block(halve_window=halve_window)
     operations = []
     for (bank, index), (rate, burst, action) in profiles.items():
         hop = bank + 1
@@ -181,8 +181,8 @@ class ChecksumTest(unittest.TestCase):
 
 
 class SlotTest(unittest.TestCase):
-    def tarpit_block(self):
-        return block_with({(2, 0): (0, 0, ACTION_TARPIT)})
+    def tarpit_block(self, halve_window=False):
+        return block_with({(2, 0): (0, 0, ACTION_TARPIT)}, halve_window=halve_window)
 
     def test_ten_new_flows_on_consecutive_cycles(self):
         block = self.tarpit_block()
@@ -239,6 +239,25 @@ class SlotTest(unittest.TestCase):
         self.assertEqual(jobs[5], (700, 77, 0x400))
         self.assertEqual(jobs[6], (800, 88, 0x400))
 
+    def test_retransmissions_halve_the_window(self):
+        block = self.tarpit_block(halve_window=True)
+        block.apply_config([("W", 3, 0, 0x000B), ("W", 3, 1, 6)])
+        flow = (6 << 2) | 2
+        block.push(make(flow, 60, 500, 900), 0)
+        for time in range(4, 32, 4):
+            block.push(make(flow, 60, 500, 900 + time), time)
+        block.push(make(flow, 60, 600, 77), 40)
+        block.push(make(flow, 60, 700, 88, 0x02), 44)
+        block.push(make(flow, 60, 700, 89), 48)
+        block.finish()
+        jobs = [block.banks[2].responses[index].job for index in range(11)]
+        self.assertEqual([job[2] for job in jobs[:7]], [0x0B, 0x05, 0x02, 0x01, 0, 0, 0])
+        self.assertIsNone(jobs[7])
+        self.assertEqual(outcome(block, 7), (TARPIT, 3, 0))
+        self.assertEqual(jobs[8], (600, 77, 0x0B))
+        self.assertEqual(jobs[9], (700, 88, 0x0B))
+        self.assertEqual(jobs[10], (700, 88, 0x05))
+
     def test_no_free_slot(self):
         block = self.tarpit_block()
         for bucket in range(257):
