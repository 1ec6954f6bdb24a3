"""Quick tests of the block model."""

import sys
import unittest
from pathlib import Path

MODEL = Path(__file__).resolve().parents[2] / "model"
if str(MODEL) not in sys.path:
    sys.path.append(str(MODEL))

import gen_cases  # noqa: E402
from bragg import output, top  # noqa: E402
from bragg.top import ADDRESS, Block  # noqa: E402
from gen_cases import Scene  # noqa: E402

LIMIT_DEGREES = 3


def clean_scene(seed):
    """Sources on every second bin of the positive line's window, each at its own bearing, far from its neighbours."""
    discrete = tuple((200 + 2 * m, 30 + (m * 67) % 170) for m in range(20))
    return Scene(f"clean_{seed}", seed, discrete=discrete, level=5000, noise=200)


def run_clean(pattern_for_table=None):
    cases = gen_cases.Cases()
    scene = cases.scene(clean_scene(7))
    run = cases.new_run("clean")
    if pattern_for_table is not None:
        run.tables[top.TABLE_PAT0], run.tables[top.TABLE_PAT1] = gen_cases.pattern_tables(pattern_for_table)
    run.load_tables()
    settings = cases.settings(scene)
    settings.values["SOURCE_RATIO"] = 0xFF
    settings.values["PEAK_MIN"] = 0x1_0000
    run.configure(settings)
    run.cell(scene, 1)
    return scene, run.block.results[-1]


def errors_by_bin(scene, result):
    """For every bin, the worst distance from a simulated bearing to the nearest recovered one, and whether the
    source counts agree."""
    errors = {}
    for (_, _, bin_number), (sources, first, second) in zip(result.entries, result.results):
        if bin_number % 2 == 0:
            truth = [bearing for doppler, bearing in scene.discrete if doppler == bin_number]
        else:
            truth = [bearing for doppler, bearing in scene.discrete if abs(doppler - bin_number) == 1]
        found = [first, second][:sources]
        worst = max(min(gen_cases.angle(bearing, other) for other in found) for bearing in truth)
        errors[bin_number] = (worst, len(found) == len(truth))
    return errors


class CleanBearings(unittest.TestCase):
    """A strong, clean case: the recovered bearings lie within a few degrees of the simulated ones."""

    @classmethod
    def setUpClass(cls):
        cls.scene, cls.result = run_clean()
        cls.errors = errors_by_bin(cls.scene, cls.result)
        print(f"test_model: clean case, {len(cls.result.entries)} bins, errors {cls.errors}", flush=True)

    def test_region(self):
        bins = [bin_number for _, _, bin_number in self.result.entries]
        self.assertLessEqual(min(bins), 200)
        self.assertGreaterEqual(max(bins), 238)

    def test_one_source_bins(self):
        counted = 0
        for bin_number in range(200, 240, 2):
            with self.subTest(bin=bin_number):
                worst, count_agrees = self.errors[bin_number]
                self.assertLessEqual(worst, LIMIT_DEGREES)
                counted += count_agrees
        self.assertGreaterEqual(counted, 18, "one source expected in nearly every even bin")

    def test_two_source_bins(self):
        odd = [self.errors[bin_number] for bin_number in range(201, 239, 2)]
        self.assertGreaterEqual(sum(count_agrees for _, count_agrees in odd), 17)
        worst = sorted(error for error, _ in odd)
        self.assertLessEqual(worst[len(worst) // 2], LIMIT_DEGREES)
        self.assertLessEqual(worst[-3], 2 * LIMIT_DEGREES, "more than two bins lose a source")


class WrongPattern(unittest.TestCase):
    """The bearing check fails when the pattern table does not belong to the antennas."""

    def test_swapped_loops_are_caught(self):
        loop1, loop2 = gen_cases.antenna_pattern()
        scene, result = run_clean(pattern_for_table=(loop2, loop1))
        errors = errors_by_bin(scene, result)
        worst = max(errors[bin_number][0] for bin_number in range(200, 240, 2))
        self.assertGreater(worst, LIMIT_DEGREES)


class Packets(unittest.TestCase):
    """Register and packet rules of the interface document."""

    def read(self, block, name):
        outcome = block.accept(top.header(top.TYPE_READ, address=ADDRESS[name]), True)
        return outcome.records[0].word & 0xFFFF_FFFF

    def test_reset_values(self):
        block = Block()
        self.assertEqual(self.read(block, "ID"), 0x4252_0102)
        self.assertEqual(self.read(block, "WINDOW0_START"), 665)
        self.assertEqual(self.read(block, "LINE1"), 0x39C0)

    def test_write_width_and_read_only(self):
        block = Block()
        block.accept(top.header(top.TYPE_WRITE, address=ADDRESS["NULL_SHIFT"], data=0xFFFF_FFF7), True)
        self.assertEqual(self.read(block, "NULL_SHIFT"), 7)
        block.accept(top.header(top.TYPE_WRITE, address=ADDRESS["ID"], data=0), True)
        self.assertEqual(self.read(block, "ID"), 0x4252_0102)
        self.assertEqual(self.read(block, "ERRORS"), 1)

    def test_interval_header_with_last_counts_once(self):
        block = Block()
        block.accept(top.header(top.TYPE_SAMPLES, interval=0), False)
        block.accept(top.header(top.TYPE_SAMPLES, interval=0), True)
        self.assertEqual(self.read(block, "ERRORS"), 1)

    def test_restart_counts_abandoned_cell(self):
        block = Block()
        block.accept(top.header(top.TYPE_SAMPLES, interval=0), False)
        for n in range(1023):
            block.accept(0, False)
        block.accept(0, True)
        block.accept(top.header(top.TYPE_SAMPLES, interval=0), False)
        self.assertEqual(block.errors, 1)
        self.assertIsNotNone(block.cell)

    def test_trailer_time(self):
        self.assertEqual(output.trailer_cycle(2), 560_000)


class ReadbackAtReset(unittest.TestCase):
    """A reset takes a readback that is not yet on the port as rst_n falls, and leaves the one on the port."""

    def reads_then_reset(self, delay):
        run = gen_cases.Cases().new_run("readback")
        run.read("VSCALE")
        run.read("LINE0")
        run.reset(delay)
        addresses = [record.word >> 52 & 0xFF for record in run.expected]
        read_flags = [bool(flags & gen_cases.FLAG_READ) for kind, flags, _, _ in run.entries if kind == gen_cases.KIND_BEAT]
        return addresses, read_flags

    def test_readback_before_the_port_is_lost(self):
        addresses, read_flags = self.reads_then_reset(gen_cases.READBACK_EDGE - 2)
        self.assertEqual(addresses, [ADDRESS["VSCALE"]])
        self.assertEqual(read_flags, [True, False])

    def test_readback_on_the_port_is_kept(self):
        addresses, read_flags = self.reads_then_reset(gen_cases.READBACK_EDGE - 1)
        self.assertEqual(addresses, [ADDRESS["VSCALE"], ADDRESS["LINE0"]])
        self.assertEqual(read_flags, [True, True])


if __name__ == "__main__":
    unittest.main()
