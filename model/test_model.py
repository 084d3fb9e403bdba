"""Self-test of the reference model."""

import random
import unittest

import schedule
import yasawa_model as m


def healthy_runs(runs=range(m.TEST_RUNS)):
    return [m.selftest_run(run) for run in runs]


def fixed_check(results):
    """Check-run stub answering from a table keyed by fault map."""
    def check(fault_map, run):
        return results[fault_map]
    return check


def load_banks(host):
    for beat in m.act_packet(0, 0, [[1] * 16] * 32) + m.wgt_packet(0, 0, [[1] * 8] * 32):
        host.stream_beat(*beat)


def loaded_host(fault_map=None):
    host = m.Host()
    load_banks(host)
    if fault_map is not None:
        host.reg_write(m.FAULT_MAP, fault_map)
    return host


class EccTest(unittest.TestCase):

    def check_code(self, code, words):
        for data in words:
            word = code.encode(data)
            self.assertEqual(code.decode(word), (data, m.CLEAN))
            self.assertEqual(m.parity(word), 0)
            self.assertEqual(code.syndrome(word), 0)
            for bit in range(code.width):
                self.assertEqual(code.decode(code.flip(word, bit)), (data, m.CORRECTED))
            for first in range(code.width):
                for second in range(first + 1, code.width):
                    _, status = code.decode(code.flip(word, first, second))
                    self.assertEqual(status, m.UNCORRECTABLE)

    def test_secded39(self):
        rng = random.Random(1)
        self.assertEqual(m.SECDED39.width, 39)
        self.assertEqual(m.SECDED39.data_positions[:4], [3, 5, 6, 7])
        self.check_code(m.SECDED39, [0, 0xFFFFFFFF] + [rng.getrandbits(32) for _ in range(20)])

    def test_secded30(self):
        rng = random.Random(2)
        self.assertEqual(m.SECDED30.width, 30)
        self.assertEqual(m.SECDED30.data_positions[-1], 29)
        self.check_code(m.SECDED30, [0, 0xFFFFFF] + [rng.getrandbits(24) for _ in range(20)])

    def test_double_error_keeps_data_as_read(self):
        word = m.SECDED39.encode(0)
        data, status = m.SECDED39.decode(m.SECDED39.flip(word, 3, 5))
        self.assertEqual((data, status), (0b11, m.UNCORRECTABLE))


class SelftestPatternTest(unittest.TestCase):

    def test_lfsr(self):
        values = m.lfsr_sequence(0xACE1, 3)
        self.assertEqual(values, [0xACE1, 0x5670 ^ 0xB400, 0x7138])
        self.assertEqual(m.lfsr_sequence(0, 1), [1])
        state = 1
        for period in range(1, 70000):
            state = (state >> 1) ^ (0xB400 if state & 1 else 0)
            if state == 1:
                break
        self.assertEqual(period, 65535)

    def test_seeds(self):
        self.assertEqual(m.selftest_activations(0)[0][0], m.signed(0xE1, 8))
        self.assertEqual(m.selftest_activations(1)[2][0], m.signed(0xACE1 + 2 * 0x1F35 + 0x3C6B, 8))
        self.assertEqual(m.selftest_weights(0)[0], m.signed(0xED, 8))

    def test_misr(self):
        self.assertEqual(m.misr([0] * 16), 0)
        self.assertEqual(m.misr([1] + [0] * 15), 1)
        self.assertEqual(m.misr([0] * 15 + [1]), 1 << 15)
        self.assertEqual(m.misr([0] * 15 + [0x800000]), 0x87 << 14)
        self.assertEqual(m.misr([-1] + [0] * 15), 0xFFFFFF)

    def test_healthy_runs_agree(self):
        for run in range(5):
            signatures, clean = m.selftest_run(run)
            self.assertTrue(clean)
            self.assertEqual(len(set(signatures)), 1)
        values = {m.healthy_signature(run) for run in range(5)}
        self.assertEqual(len(values), 5)

    def test_healthy_array(self):
        result = m.selftest()
        self.assertTrue(result.map_write)
        self.assertEqual(result.word, 0x0000F)
        self.assertEqual(result.checked, [])


class DecisionTest(unittest.TestCase):

    def test_majority_retires_column(self):
        runs = healthy_runs()
        for signatures, _ in runs:
            signatures[6] ^= 1
        good = m.selftest_run(m.CHECK_RUN, 6)
        result = m.selftest_decide(runs, m.NO_FAULT, fixed_check({6: good}))
        self.assertEqual(result.fault_map, 6)
        self.assertTrue(result.repaired and result.map_write)
        self.assertEqual(result.failed, 1 << 6)

    def test_marked_once_is_not_retired(self):
        runs = healthy_runs()
        runs[1][0][2] ^= 1
        result = m.selftest_decide(runs, m.NO_FAULT, fixed_check({}))
        self.assertEqual(result.word, 0x0000F)

    def test_no_majority(self):
        runs = healthy_runs()
        runs[0][0][:] = [0, 0, 0, 0, 1, 1, 1, 1, 2]
        result = m.selftest_decide(runs, m.NO_FAULT, fixed_check({}))
        self.assertTrue(result.no_majority and result.unrepairable)
        self.assertFalse(result.map_write)

    def test_two_new_columns(self):
        runs = healthy_runs()
        for signatures, _ in runs:
            signatures[1] ^= 1
            signatures[7] ^= 2
        result = m.selftest_decide(runs, m.NO_FAULT, fixed_check({}))
        self.assertTrue(result.unrepairable)
        self.assertEqual(result.failed, 1 << 1 | 1 << 7)

    def test_activation_rule_picks_westmost(self):
        signatures = [5, 5, 5, 9, 9, 9, 9, 9, 9]
        self.assertEqual(m.run_marks(signatures, False), ({3}, True))
        self.assertEqual(m.run_marks([4] * 9, False), ({0}, True))

    # case 1
    def test_check_run_compares_activation_signatures(self):
        result = m.selftest(fault=m.Fault("feed", row=3, bit=4, value=1))
        self.assertTrue(result.act_path and result.unrepairable)
        self.assertFalse(result.retried or result.map_write)
        self.assertEqual(result.failed, 1)
        self.assertEqual(result.checked, [0])
        self.assertEqual(result.word, 0x16F)

        # eight equal logical signatures do not pass with unequal activation signatures
        runs = [([7] * 9, False)] * 3
        result = m.selftest_decide(runs, m.NO_FAULT, fixed_check({0: ([None] + [3] * 8, False)}))
        self.assertTrue(result.unrepairable)

    # case 2
    def test_reset_clears_map_and_blocks_issue(self):
        host = loaded_host(fault_map=4)
        self.assertTrue(host.map_valid)
        host.reset()
        self.assertEqual(host.reg_read(m.FAULT_MAP), m.NO_FAULT)
        self.assertEqual(host.reg_read(m.STATUS) >> 2 & 1, 0)
        load_banks(host)
        host.push(m.Descriptor(k=32))
        self.assertEqual(host.issue_blocker(), "map")
        host.reg_write(m.FAULT_MAP, m.NO_FAULT)
        self.assertTrue(host.map_valid)
        self.assertIsNone(host.issue_blocker())

    # case 3
    def test_no_issue_during_selftest(self):
        host = loaded_host(fault_map=m.NO_FAULT)
        host.reg_write(m.CONTROL, 1)
        self.assertTrue(host.selftest_busy)
        host.push(m.Descriptor(k=32))
        self.assertEqual(len(host.queue), 1)
        self.assertEqual(host.issue_blocker(), "selftest")
        host.reg_write(m.CONTROL, 1)
        self.assertTrue(host.event & m.SELFTEST_REJECTED)
        host.finish_selftest()
        self.assertIsNone(host.issue_blocker())
        host.issue()
        host.reg_write(m.CONTROL, 1)
        self.assertFalse(host.selftest_busy)

    # case 4
    def test_activation_retirement_retried_west(self):
        runs = [([1, 1, 1, 1, 1, 2, 2, 2, 2], False)] * 3
        checks = {5: ([1, 1, 1, 1, 1, None, 2, 2, 2], True),
                  4: ([3, 3, 3, 3, None, 3, 3, 3, 3], True)}
        result = m.selftest_decide(runs, m.NO_FAULT, fixed_check(checks))
        self.assertEqual(result.checked, [5, 4])
        self.assertEqual(result.fault_map, 4)
        self.assertTrue(result.retried and result.repaired and result.act_path)
        self.assertEqual(result.word, 4 | 1 << 4 | 1 << 6 | 1 << 13 | 1 << 17)

        # no retry for a column found by majority
        runs = healthy_runs()
        for signatures, _ in runs:
            signatures[5] ^= 1
        result = m.selftest_decide(runs, m.NO_FAULT, fixed_check(checks))
        self.assertEqual(result.checked, [5])
        self.assertTrue(result.unrepairable)

    # case 5
    def test_prior_column_counts_as_failed(self):
        host = loaded_host(fault_map=3)
        host.fault = m.Fault("acc", row=2, column=6, bit=4, value=1)
        host.reg_write(m.CONTROL, 1)
        result = host.finish_selftest()
        self.assertTrue(result.unrepairable)
        self.assertEqual(result.failed, 1 << 3 | 1 << 6)
        self.assertEqual(host.fault_map, 3)
        self.assertTrue(host.map_valid)
        self.assertEqual(host.reg_read(m.SELFTEST_RESULT) & 0xF, 3)

        # prior column only: check run on the prior map
        result = m.selftest(prior=3)
        self.assertEqual(result.checked, [3])
        self.assertEqual(result.word, 3 | 1 << 11)

    # case 6
    def test_full_queue_write_is_acknowledged(self):
        host = m.Host()
        port = schedule.RegisterPort()
        accesses = []
        for slot in range(5):
            descriptor = m.Descriptor(k=64, slot=slot)
            accesses.append(schedule.Access("desc_low",
                                            lambda d=descriptor: host.reg_write(m.DESC_LOW, d.low)))
            accesses.append(schedule.Access("desc_high",
                                            lambda d=descriptor: host.reg_write(m.DESC_HIGH, d.high)))
        accesses = iter(accesses)
        cfg_edge = 0
        for cycle in range(600):
            while cfg_edge * schedule.CFG_NS < cycle * schedule.CLK_NS + 0.1:
                port.cfg_edge(cfg_edge * schedule.CFG_NS, lambda: next(accesses, None))
                cfg_edge += 1
            port.clk_edge()
        self.assertEqual([kind for kind, _, _ in port.log], ["desc_low", "desc_high"] * 5)
        self.assertEqual([d.slot for d in host.queue], [0, 1, 2, 3])
        self.assertEqual(host.event, m.QUEUE_FULL)

    def test_full_queue_discards(self):
        host = m.Host()
        for slot in range(4):
            host.push(m.Descriptor(k=64, slot=slot))
        host.push(m.Descriptor(k=64, slot=9))
        self.assertEqual([d.slot for d in host.queue], [0, 1, 2, 3])
        self.assertTrue(host.event & m.QUEUE_FULL)
        self.assertEqual(host.reg_read(m.STATUS) >> 4 & 7, 0)
        host.push(m.Descriptor(k=31))
        self.assertTrue(host.event & m.DESC_REJECTED)

    def test_stuck_columns_are_repaired(self):
        for column in range(m.PHYSICAL_COLUMNS):
            for fault in (m.Fault("acc", 5, column, 3, 1), m.Fault("act", 10, column, 6, 0),
                          m.Fault("wgt", 0, column, 2, 1)):
                result = m.selftest(fault=fault)
                self.assertEqual(result.fault_map, column, fault)
                self.assertTrue(result.repaired)


class PassTest(unittest.TestCase):

    def test_saturation(self):
        full = [[m.SUM_MAX - 1] * 8 for _ in range(16)]
        low = [[m.SUM_MIN + 1] * 8 for _ in range(16)]
        self.assertEqual(m.store(full, [[5] * 8] * 16, True)[0][0], m.SUM_MAX)
        self.assertEqual(m.store(low, [[-5] * 8] * 16, True)[0][0], m.SUM_MIN)
        self.assertEqual(m.store(full, [[5] * 8] * 16, False)[0][0], 5)
        self.assertEqual(m.wrap24(1 << 23), m.SUM_MIN)

    def test_saturation_through_host(self):
        vectors = [[-128] * 16] * 256
        rows = [[-128] * 8] * 256
        beats = m.act_packet(0, 0, vectors) + m.wgt_packet(0, 0, rows)
        descriptors = [m.Descriptor(k=256, slot=1, accumulate=index > 0) for index in range(2)]
        packets, _ = m.replay(beats, descriptors)
        self.assertEqual(m.beats_to_sums(packets[0])[0][0], 1 << 22)
        self.assertEqual(m.beats_to_sums(packets[1])[15][7], m.SUM_MAX)

    def test_output_format(self):
        sums = [[row * 8 + column - 64 for column in range(8)] for row in range(16)]
        beats = m.packet_beats(sums)
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[0] & 0xFFFFFFFF, 0xFFFFFFC0)
        self.assertEqual(beats[1] >> 96, 0xFFFFFFC7)
        self.assertEqual(m.beats_to_sums(beats), sums)

    def test_results_do_not_depend_on_map(self):
        rng = random.Random(5)
        acts = [[m.signed(rng.getrandbits(8), 8) for _ in range(16)] for _ in range(256)]
        wgts = [[m.signed(rng.getrandbits(8), 8) for _ in range(8)] for _ in range(256)]
        expected = m.pass_sums(acts, wgts, 40, 7, 100)
        for fault_map in list(range(9)) + [m.NO_FAULT]:
            self.assertEqual(m.functional_sums(acts, wgts, 40, 7, 100, fault_map), expected)
        # a stuck column, retired, leaves the pass exact
        fault = m.Fault("act", 4, 2, 7, 1)
        self.assertEqual(m.functional_sums(acts, wgts, 40, 7, 100, 2, fault), expected)
        self.assertNotEqual(m.functional_sums(acts, wgts, 40, 7, 100, 3, fault), expected)

    def test_repair_mapping(self):
        self.assertEqual(m.logical_to_physical(3), [0, 1, 2, 4, 5, 6, 7, 8])
        self.assertEqual(m.column_bypass(3), 1 << 4)
        self.assertEqual(m.column_bypass(8), 0)
        self.assertEqual(m.column_enable(m.NO_FAULT), 0xFF)
        self.assertEqual(m.column_enable(0), 0x1FE)
        self.assertEqual(m.weight_select(2)[:4], [0, 1, None, 2])


class StreamTest(unittest.TestCase):

    def test_resynchronizes_on_first_beat(self):
        host = m.Host()
        host.stream_beat(0x55, 0x001, False)
        host.stream_beat(0x66, 0x000, True)
        self.assertEqual(host.bank_state[(m.ACT, 0)], m.EMPTY)
        beats = m.act_packet(1, 10, [[index] * 16 for index in range(4)])
        beats[2] = (beats[2][0], 0x7FF, False)
        for beat in beats:
            host.stream_beat(*beat)
        self.assertEqual(host.bank_state[(m.ACT, 1)], m.LOADED)
        counts = [0, 0, 0]
        self.assertEqual(host.act_banks[1].read(12, counts), [2] * 16)

    def test_overflow_leaves_bank_empty(self):
        host = m.Host()
        for beat in m.wgt_packet(1, 251, [[1] * 8] * 6):
            host.stream_beat(*beat)
        self.assertEqual(host.bank_state[(m.WGT, 1)], m.EMPTY)
        self.assertTrue(host.event & m.PACKET_OVERFLOW)
        for beat in m.act_packet(0, 250, [[1] * 16] * 6):
            host.stream_beat(*beat)
        self.assertEqual(host.bank_state[(m.ACT, 0)], m.LOADED)

    def test_release_holds_bank_until_last_read(self):
        host = loaded_host(fault_map=m.NO_FAULT)
        first = m.act_packet(0, 0, [[2] * 16] * 32)[0]
        host.push(m.Descriptor(k=32, release_act=True))
        host.push(m.Descriptor(k=32, slot=1))
        host.issue()
        self.assertEqual(host.bank_state[(m.ACT, 0)], m.IN_USE)
        self.assertFalse(host.stream_ready(first[1]))
        self.assertEqual(host.issue_blocker(), "act bank")
        host.finish_reads()
        self.assertTrue(host.stream_ready(first[1]))

    def test_emitting_slot_blocks_until_packet(self):
        host = loaded_host(fault_map=m.NO_FAULT)
        host.push(m.Descriptor(k=32, slot=5))
        host.push(m.Descriptor(k=32, slot=5, accumulate=True, emit=False))
        host.issue()
        self.assertEqual(host.issue_blocker(), "slot")
        host.finish_reads()
        host.finish_drain()
        self.assertEqual(host.reg_read(m.STATUS) >> 16, 1 << 5)
        host.finish_packet()
        self.assertIsNone(host.issue_blocker())

    def test_injection(self):
        host = m.Host()
        host.reg_write(m.ERR_INJECT, 1 << 22 | 5 << 16 | 1 << 14 | 3 << 8 | 1 << 5 | 1 << 2 | m.WGT)
        self.assertEqual(host.reg_read(m.ERR_INJECT) >> 5 & 1, 1)
        for beat in m.wgt_packet(0, 0, [[0] * 8] * 32):
            host.stream_beat(*beat)
        self.assertEqual(host.reg_read(m.ERR_INJECT) >> 5 & 1, 0)
        counts = [0, 0, 0]
        self.assertEqual(host.wgt_banks[0].read(0, counts), [0, 0, 0, 0, 3, 0, 0, 0])
        self.assertEqual(counts, [1, 0, 1])


if __name__ == "__main__":
    unittest.main()
