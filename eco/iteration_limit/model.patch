diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 07:31:29.087701680 +0000
+++ b/model/gen_cases.py	2026-12-24 07:37:19.253749813 +0000
@@ -63,6 +63,14 @@
     return dict(seed=103, mode=0, mass=MODERATE_MASS, point=100, iterations=1, latency=8, x=x, r=r, p=r)
 
 
+def iteration_limit():
+    """Two iterations, with the fields after the first as well, for solves that a LIMIT ends early."""
+    generator = random.Random(107)
+    x = random_field(generator, -3, 3)
+    r = random_field(generator, -3, 3)
+    return dict(seed=107, mode=0, mass=MODERATE_MASS, point=32, iterations=2, latency=8, x=x, r=r, p=r, after=(1,))
+
+
 def wide_exponents():
     generator = random.Random(105)
     x = random_field(generator, -40, 20, 0.1)
@@ -432,7 +440,7 @@
                 p=plan.p, corners=wanted)
 
 
-BUILDERS = (workload, light_mass, point_source, extremes, wide_exponents, normalizer_corners)
+BUILDERS = (workload, light_mass, point_source, extremes, wide_exponents, normalizer_corners, iteration_limit)
 
 
 def minus_two_beats(links, source, kind):
@@ -492,6 +500,13 @@
         words = getattr(result, field)
         files[f"expect_{field}.hex"] = hex_lines([model.pack_word(word) for word in words], 26,
                                                  f"{field} after the solve", name)
+
+    # fields after fewer iterations, for a solve that ends early
+    for count in case.get("after", ()):
+        for field in ("x", "r", "p", "q", "t"):
+            words = getattr(result.steps[count - 1], field)
+            files[f"expect_{field}_{count}.hex"] = hex_lines([model.pack_word(word) for word in words], 26,
+                                                             f"{field} after iteration {count}", name)
     reductions = []
     for curvature, alpha, residual, beta in zip(*[iter(result.reductions)] * 4):
         reductions += [curvature, model.pack_scalar(alpha), residual, model.pack_scalar(beta)]
diff -ruN -x __pycache__ a/model/hisq_model.py b/model/hisq_model.py
--- a/model/hisq_model.py	2026-12-24 07:31:29.087781690 +0000
+++ b/model/hisq_model.py	2026-12-24 10:43:44.288122366 +0000
@@ -638,15 +638,18 @@
 
 # solve
 
-Solve = collections.namedtuple("Solve", "x r p q t reductions events residuals history")
+Solve = collections.namedtuple("Solve", "x r p q t reductions events residuals history steps")
+Fields = collections.namedtuple("Fields", "x r p q t")
 
 
 def solve(links, x, r, p, mass, point, iterations):
+    """A solve of whole iterations; steps[n - 1] holds the five fields after n of them."""
     events = Events()
     residual = dot(r, r, point)
     residuals = [residual]
     reductions = []
     history = []
+    steps = []
     q = t = None
     for _ in range(iterations):
         t, inner_events = hop_pass("inner", links, p)
@@ -664,4 +667,129 @@
         reductions += [curvature, alpha, next_residual, beta]
         residual = next_residual
         residuals.append(residual)
-    return Solve(x, r, p, q, t, reductions, events, residuals, history)
+        steps.append(Fields(x, r, p, q, t))
+    return Solve(x, r, p, q, t, reductions, events, residuals, history, steps)
+
+
+# commands and the iteration count
+
+OP_RESUME = 0
+OP_LOAD = 1
+OP_STORE = 2
+OP_SOLVE = 3
+OP_LIMIT = 4
+FIELDS = 5
+COUNT_MASK = 0xFFFF
+
+# An iteration is the solve's last when DONE, counting it, reaches the count held this many cycles before
+# its last cycle, so a LIMIT taken in cycle a acts on every iteration whose last cycle is a + 2 or later.
+LIMIT_LEAD = 2
+
+
+class Core:
+    """The commands as the core takes them, one clk cycle at a time: which are accepted, the iteration count
+    of a running solve with every LIMIT that changed it, DONE, and the iteration at which a solve ends.
+    Cycles are clk cycles; the last cycle of an iteration is the one at whose end DONE counts it."""
+
+    def __init__(self):
+        self.running = None
+        self.drain = True
+        self.done = 0
+        self.counts = []
+
+    @property
+    def busy(self):
+        return self.running is not None
+
+    def reset(self):
+        """A core reset ends any command and starts the drain; DONE and the copies are cleared."""
+        self.__init__()
+
+    def command(self, op, cycle, iterations=1, field=0):
+        """The command taken in a cycle; True when it is accepted, False when it is refused (REFUSED)."""
+        if op == OP_LIMIT:
+            if self.running != OP_SOLVE:
+                return False
+            self.counts.append((cycle, iterations & COUNT_MASK))
+            return True
+        if op > OP_LIMIT or self.busy:
+            return False
+        if op in (OP_LOAD, OP_STORE) and field >= FIELDS:
+            return False
+        self.drain = False
+        if op == OP_SOLVE:
+            # a SOLVE of ITERATIONS = 0 never raises BUSY
+            self.done = 0
+            self.counts = [(cycle, iterations & COUNT_MASK)]
+            self.running = OP_SOLVE if iterations & COUNT_MASK else None
+        elif op != OP_RESUME:
+            self.running = op
+        return True
+
+    def count_at(self, last_cycle):
+        """The count that decides whether the iteration ending in last_cycle is the solve's last."""
+        count = None
+        for cycle, value in self.counts:
+            if cycle + LIMIT_LEAD <= last_cycle:
+                count = value
+        return count
+
+    def end_iteration(self, last_cycle):
+        """DONE counts the iteration whose last cycle is last_cycle; True when the solve ends with it."""
+        if self.running != OP_SOLVE:
+            raise RuntimeError("no solve runs")
+        self.done += 1
+        if self.done >= self.count_at(last_cycle):
+            self.running = None
+            return True
+        return False
+
+    def end_transfer(self):
+        """The last word of a load or a store."""
+        if self.running not in (OP_LOAD, OP_STORE):
+            raise RuntimeError("no load or store runs")
+        self.running = None
+
+
+class RegisterPort:
+    """ITERATIONS on the cfg side, for the commands that the host writes. A configuration reset returns it to
+    1, and until the host writes it again a LIMIT reaches the core as an operation that the core refuses."""
+
+    def __init__(self, core):
+        self.core = core
+        self.iterations = 1
+        self.written = False
+
+    def write_iterations(self, value):
+        self.iterations = value & COUNT_MASK
+        self.written = True
+
+    def configuration_reset(self):
+        self.iterations = 1
+        self.written = False
+
+    def command(self, op, cycle, field=0):
+        if op == OP_LIMIT and not self.written:
+            return False
+        return self.core.command(op, cycle, self.iterations, field)
+
+
+def solve_ends(count, iteration_ends, limits, start=0):
+    """A SOLVE with the given count taken in cycle start, whose iterations would end in the given cycles,
+    and LIMITs as (cycle, count) after it. Returns DONE at the end of the solve and, for each LIMIT,
+    whether it was accepted; a LIMIT taken after the solve's last cycle is refused."""
+    core = Core()
+    core.command(OP_SOLVE, start, count)
+    pending = sorted(enumerate(limits), key=lambda entry: entry[1][0])
+    accepted = [False] * len(limits)
+    for last_cycle in iteration_ends:
+        while pending and pending[0][1][0] <= last_cycle:
+            number, (cycle, value) = pending.pop(0)
+            accepted[number] = core.command(OP_LIMIT, cycle, value)
+        if core.end_iteration(last_cycle):
+            break
+    else:
+        raise RuntimeError("the solve outlasts the iterations given")
+    for number, (cycle, value) in pending:
+        accepted[number] = core.command(OP_LIMIT, cycle, value)
+    return core.done, accepted
diff -ruN -x __pycache__ a/model/test_hisq_model.py b/model/test_hisq_model.py
--- a/model/test_hisq_model.py	2026-12-24 07:31:29.087895935 +0000
+++ b/model/test_hisq_model.py	2026-12-24 10:43:44.288289386 +0000
@@ -402,6 +402,140 @@
         self.assertEqual(sum(word != model.ZERO_WORD for word in result.t), 14)
         self.assertTrue(all(word == model.ZERO_WORD or word[1] > -60 for word in result.q))
 
+    def test_steps_are_shorter_solves(self):
+        generator = random.Random(13)
+        x = random_field(generator, -3, 3)
+        r = random_field(generator, -3, 3)
+        whole = model.solve(LINKS, x, r, r, (25600, 5), 32, 3)
+        first = model.solve(LINKS, x, r, r, (25600, 5), 32, 1)
+        self.assertEqual(len(whole.steps), 3)
+        self.assertEqual(whole.steps[0], first.steps[0])
+        self.assertEqual((first.x, first.r, first.p, first.q, first.t), tuple(first.steps[0]))
+        self.assertEqual(whole.reductions[:4], first.reductions)
+
+        # a solve that goes on from the fields of an earlier one is the longer solve
+        rest = model.solve(LINKS, first.x, first.r, first.p, (25600, 5), 32, 2)
+        self.assertEqual(rest.steps, whole.steps[1:])
+        self.assertEqual(rest.reductions, whole.reductions[4:])
+
+
+class LimitTest(unittest.TestCase):
+    ENDS = [1000 * (iteration + 1) for iteration in range(8)]
+
+    def test_limit_needs_a_solve(self):
+        core = model.Core()
+        self.assertFalse(core.command(model.OP_LIMIT, 10, 3))
+        self.assertTrue(core.drain)
+        self.assertTrue(core.command(model.OP_RESUME, 20))
+        self.assertFalse(core.drain)
+        self.assertFalse(core.command(model.OP_LIMIT, 30, 3))
+        for operation in (model.OP_LOAD, model.OP_STORE):
+            self.assertTrue(core.command(operation, 40, field=model.FIELDS - 1))
+            for other in range(8):
+                self.assertFalse(core.command(other, 50, 3, 0))
+            core.end_transfer()
+            self.assertFalse(core.busy)
+        for code in range(5, 8):
+            self.assertFalse(core.command(code, 60))
+        self.assertFalse(core.command(model.OP_LOAD, 70, field=model.FIELDS))
+        self.assertEqual(core.done, 0)
+
+    def test_limit_keeps_the_rest(self):
+        core = model.Core()
+        core.command(model.OP_SOLVE, 0, 4)
+        self.assertFalse(core.end_iteration(1000))
+        self.assertTrue(core.command(model.OP_LIMIT, 1100, 9))
+        self.assertEqual((core.done, core.busy, core.drain), (1, True, False))
+        for code in (model.OP_RESUME, model.OP_LOAD, model.OP_STORE, model.OP_SOLVE, 5, 6, 7):
+            self.assertFalse(core.command(code, 1200, 2, 0))
+        self.assertEqual(core.count_at(2000), 9)
+
+    def test_lower_raise_and_reach(self):
+        self.assertEqual(model.solve_ends(5, self.ENDS, [(300, 2)]), (2, [True]))
+        self.assertEqual(model.solve_ends(1, self.ENDS, [(300, 3)]), (3, [True]))
+        self.assertEqual(model.solve_ends(5, self.ENDS, [(1300, 1)]), (2, [True]))
+        self.assertEqual(model.solve_ends(5, self.ENDS, [(1300, 0)]), (2, [True]))
+        self.assertEqual(model.solve_ends(5, self.ENDS, [(300, 0)]), (1, [True]))
+        self.assertEqual(model.solve_ends(5, self.ENDS, [(2300, 1)]), (3, [True]))
+
+    def test_last_cycles_of_an_iteration(self):
+        # a LIMIT at the solve's own end, offset from the last cycle of its only iteration
+        for offset, expected in ((-3, (2, [True])), (-2, (2, [True])), (-1, (1, [True])), (0, (1, [True])),
+                                 (1, (1, [False])), (2, (1, [False]))):
+            self.assertEqual(model.solve_ends(1, self.ENDS, [(1000 + offset, 2)]), expected, offset)
+
+        # lowering in the last cycles of an iteration acts from the next one
+        for offset, done in ((-3, 1), (-2, 1), (-1, 2), (0, 2), (1, 2)):
+            self.assertEqual(model.solve_ends(4, self.ENDS, [(1000 + offset, 1)])[0], done, offset)
+
+    def test_two_limits(self):
+        self.assertEqual(model.solve_ends(4, self.ENDS, [(300, 0), (400, 3)]), (3, [True, True]))
+        self.assertEqual(model.solve_ends(4, self.ENDS, [(300, 3), (400, 1)]), (1, [True, True]))
+        self.assertEqual(model.solve_ends(4, self.ENDS, [(1300, 4), (1400, 1)]), (2, [True, True]))
+        self.assertEqual(model.solve_ends(4, self.ENDS, [(1300, 1), (1999, 4)]), (2, [True, True]))
+        self.assertEqual(model.solve_ends(4, self.ENDS, [(1300, 1), (1998, 4)]), (4, [True, True]))
+
+    def test_count_is_sixteen_bits(self):
+        self.assertEqual(model.solve_ends(4, self.ENDS, [(300, 0x10002)]), (2, [True]))
+
+    def test_solve_of_no_iterations(self):
+        core = model.Core()
+        self.assertTrue(core.command(model.OP_SOLVE, 0, 0))
+        self.assertFalse(core.busy)
+        self.assertFalse(core.command(model.OP_LIMIT, 5, 3))
+
+    def test_limit_after_a_configuration_reset(self):
+        core = model.Core()
+        port = model.RegisterPort(core)
+        core.command(model.OP_RESUME, 0)
+        port.write_iterations(4)
+        self.assertTrue(port.command(model.OP_SOLVE, 10))
+        port.configuration_reset()
+        self.assertEqual(port.iterations, 1)
+        self.assertFalse(port.command(model.OP_LIMIT, 20))
+        self.assertEqual(core.count_at(1000), 4)
+        port.write_iterations(2)
+        self.assertTrue(port.command(model.OP_LIMIT, 30))
+        self.assertEqual(core.count_at(1000), 2)
+
+    def test_clusters_of_a_chip(self):
+        """The host's sequence for every cluster of a chip (HISQ cluster interface, The clusters of a chip).
+        Whenever step 5 holds, every cluster ends at C, and a host within the window always passes step 5."""
+        generator = random.Random(14)
+        shortest = 20952
+        access = 26
+        late = 0
+        for _ in range(400):
+            clusters = []
+            for _ in range(16):
+                cycle = generator.randint(0, 2 * shortest)
+                ends = []
+                for _ in range(16):
+                    cycle += shortest + generator.randint(0, 600)
+                    ends.append(cycle)
+                clusters.append(ends)
+            first_read = generator.randint(3 * shortest, 4 * shortest)
+            reads = [first_read + access * number for number in range(16)]
+            high = max(sum(end < read for end in ends) for ends, read in zip(clusters, reads))
+            solve_count = high + generator.choice((1, 2, 2, 3, 5))
+            if solve_count < high + 2:
+                continue
+            count = high + generator.choice((2, 2, 3, 4))
+            window = (min(count, solve_count) - high - 1) * shortest
+            pace = generator.choice((access, access, 600, 3000))
+            limits = [reads[-1] + pace * (number + 1) for number in range(16)]
+            checks = [limits[-1] + access * (number + 1) for number in range(16)]
+            step5 = all(sum(end < check for end in ends) <= min(count, solve_count) - 1
+                        for ends, check in zip(clusters, checks))
+            if limits[-1] - first_read < window - 2 * access:
+                self.assertTrue(step5)
+            if step5:
+                for ends, limit in zip(clusters, limits):
+                    self.assertEqual(model.solve_ends(solve_count, ends, [(limit, count)]), (count, [True]))
+            else:
+                late += 1
+        self.assertGreater(late, 0)
+
 
 class StallTest(unittest.TestCase):
     def test_interior_outer_pass(self):
