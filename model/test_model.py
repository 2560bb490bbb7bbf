"""Tests of the reference model and the trace checker."""

import io
import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
TRACES = os.path.join(HERE, "..", "tests", "cases", "traces")
sys.path.insert(0, HERE)
sys.path.insert(0, TRACES)

import check_trace  # noqa: E402
import make_traces  # noqa: E402
import mce_model  # noqa: E402
from make_traces import (HELD, LINK_RESET, LOG, RETIRE, Trace, ack, count_message,  # noqa: E402
                         power_up, record)

CHECKER = os.path.join(HERE, "check_trace.py")
EPOCH = 1


def run(trace, **options):
    results, lines = check_trace.check_stream(io.StringIO(trace.text("test")), **options)
    return results


def failed(results):
    return set(results.failed)


def clean(results):
    assert not results.failed, {name: results.messages[name] for name in results.failed}


# CRC and formats
def test_crc_check_value():
    assert mce_model.crc16_t10dif(b"123456789") == 0xD0DB
    assert mce_model.crc16_t10dif(bytes(512)) == 0


def test_crc_matches_bitwise_form():
    data = bytes(range(256)) * 2
    assert mce_model.crc16_t10dif(data) == make_traces.crc16_bitwise(data)


def test_descriptor_fields():
    raw = mce_model.make_descriptor(0xBEEF, 5, 8, 511, (1 << 48) - 8, 0xABCDEF)
    desc = mce_model.Descriptor(raw)
    assert (desc.tag, desc.queue, desc.sectors, desc.volume) == (0xBEEF, 5, 8, 511)
    assert (desc.lba, desc.cache_address) == ((1 << 48) - 8, 0xABCDEF)
    assert raw == make_traces.descriptor(0xBEEF, 5, 8, 511, (1 << 48) - 8, 0xABCDEF)


def test_record_fields():
    message = mce_model.make_record(mce_model.WRITE, 63, 255, 0xFFFFFE, 300, 0x123456789AB, 4,
                                    0x0F0F0F)
    fields = mce_model.record_fields(message)
    assert mce_model.message_type(message) == mce_model.WRITE
    assert fields == {"entry": 63, "epoch": 255, "sequence": 0xFFFFFE, "volume": 300,
                      "lba": 0x123456789AB, "sectors": 4, "cache_address": 0x0F0F0F,
                      "low_bits": 0}
    assert message == record(1, 63, 255, 0xFFFFFE, 300, 0x123456789AB, 4, 0x0F0F0F)
    assert mce_model.make_ack(5, 7, 9, 300) == ack(5, 7, 9, 300)
    assert mce_model.make_count_message(mce_model.HELD, 1024) == count_message(HELD, 1024)


def test_pass_through_delay():
    bus = mce_model.PassThrough()
    outputs = [bus.step(value) for value in (5, 6, 7, 8)]
    assert outputs == [0, 5, 6, 7]
    assert bus.step(9, reset=True) == 0
    assert bus.step(10) == 0


# write verdicts
def verdict_of(beat_count, sectors=2, guard_flip=None, reftag_flip=None):
    write = mce_model.HostWrite(1, mce_model.make_descriptor(1, 0, sectors, 2, 1000, 0))
    for index in range(beat_count):
        data = make_traces.beat_data(7, index)
        if index < mce_model.MAX_BEATS:
            write.beats.append(data)
            if index % 8 == 7:
                sector = index // 8
                guard = mce_model.sector_guard(write.beats[8 * sector:8 * sector + 8])
                if guard_flip == sector:
                    guard ^= 1
                reftag = 1000 + sector + (1 if reftag_flip == sector else 0)
                write.protection.append(guard << 48 | reftag)
        write.beat_count += 1
    return mce_model.write_verdict(write)


def test_verdicts():
    assert verdict_of(16) == mce_model.STATUS_OK
    assert verdict_of(16, guard_flip=1) == mce_model.STATUS_GUARD
    assert verdict_of(16, reftag_flip=0) == mce_model.STATUS_REFTAG
    assert verdict_of(16, guard_flip=0, reftag_flip=1) == mce_model.STATUS_GUARD
    assert verdict_of(15) == mce_model.STATUS_GUARD
    assert verdict_of(17) == mce_model.STATUS_GUARD
    assert verdict_of(70, sectors=8) == mce_model.STATUS_GUARD
    assert verdict_of(64, sectors=8) == mce_model.STATUS_OK


# hand-written traces
EXPECTED_FAILURE = {
    "missing_host_ack": "every host ack issued",
    "early_overlap_ack": "host ack after earlier overlapping writes",
    "bad_write_mirrored": "no error write mirrored",
    "credit_overdraw": "link credit available",
    "write_before_held": "WRITE only after LINK_RESET and HELD",
    "stale_ack_release": "host ack after own ACK",
    "wrong_replay_order": "replay order",
    "stale_held_taken": "HELD taken only with our own tag while the link is down",
    "write_during_held_reply": "no WRITE header while a HELD reply is pending",
    "log_while_link_down": "LOG_COUNT value",
    "lone_message_in_write": "no lone message inside a write",
    "lone_message_data": "lone message carries zero data",
    "ack_other_volume": ("host ack after own ACK", "counter value"),
    "abort_overlap_order": "abort host ack after earlier overlapping writes",
    "retire_after_peer_reset": ("RETIRE sent for an accepted command",
                                "RETIRE frees only records the peer holds"),
    "retire_accepted_after_peer_reset": "RETIRE frees only records the peer holds",
}


def expected_failures(variant):
    names = EXPECTED_FAILURE[variant]
    return (names,) if isinstance(names, str) else names


def checker_output(path):
    return subprocess.run([sys.executable, CHECKER, path], capture_output=True, text=True)


def test_good_trace_passes():
    result = checker_output(os.path.join(TRACES, "good.trace"))
    assert result.returncode == 0, result.stdout
    last = result.stdout.strip().splitlines()[-1]
    passed, failed_count = [int(part.split()[0]) for part in last.split(", ")]
    assert passed > 1000 and failed_count == 0


@pytest.mark.parametrize("variant", sorted(EXPECTED_FAILURE))
def test_bad_trace_fails(variant):
    path = os.path.join(TRACES, f"{variant}.trace")
    result = checker_output(path)
    assert result.returncode == 1
    with open(path) as stream:
        assert stream.readline().startswith("# generated by make_traces.py")
        results, _ = check_trace.check_stream(stream)
    for name in expected_failures(variant):
        assert f"FAIL {name}\n" in result.stdout
        assert name in failed(results)


@pytest.mark.parametrize("variant", sorted(make_traces.SCENARIOS))
def test_bad_scenario_passes_in_its_corrected_form(variant):
    clean(run(make_traces.SCENARIOS[variant](bad=False)))


def test_traces_match_generator(tmp_path):
    make_traces.main(["make_traces.py", str(tmp_path)])
    for variant in make_traces.VARIANTS:
        with open(os.path.join(TRACES, f"{variant}.trace")) as kept:
            with open(tmp_path / f"{variant}.trace") as fresh:
                assert kept.read() == fresh.read(), variant


def test_stdin_input():
    with open(os.path.join(TRACES, "good.trace")) as stream:
        result = subprocess.run([sys.executable, CHECKER], stdin=stream, capture_output=True,
                                text=True)
    assert result.returncode == 0


@pytest.mark.parametrize("text", [
    "",
    "simulation started\nno trace here\n",
])
def test_empty_trace_fails(tmp_path, text):
    path = tmp_path / "empty.log"
    path.write_text(text)
    result = checker_output(str(path))
    assert result.returncode == 1
    assert "FAIL trace not empty" in result.stdout


def test_truncated_trace_fails(tmp_path):
    with open(os.path.join(TRACES, "good.trace")) as stream:
        text = stream.read()
    path = tmp_path / "cut.log"
    path.write_text(text[:len(text) // 2])
    result = checker_output(str(path))
    assert result.returncode == 1


@pytest.mark.parametrize("line", [
    "TRACE 12 HACK 0011 0",
    "TRACE 12 HACK 11 0 0",
    "TRACE x LCRED",
    "TRACE 12 BOGUS 1",
    "TRACE 12 RST core 2",
])
def test_unparsed_line_fails(tmp_path, line):
    path = tmp_path / "bad.log"
    path.write_text(f"TRACE 0 RST core 0\n{line}\n")
    result = checker_output(str(path))
    assert result.returncode == 1
    assert "FAIL TRACE line parses" in result.stdout


# model behaviour on short scenarios
def one_write(trace, cycle=310, tag=0x21, volume=3, lba=0x100, cache=0x1000, sectors=1, queue=0):
    return trace.host_write(cycle, tag, queue, sectors, volume, lba, cache)


def test_write_with_guard_error_gets_status_1_only():
    trace = Trace()
    power_up(trace)
    bad = trace.host_write(310, 0x30, 0, 1, 3, 0x100, 0x1000, bad_guard=True)
    trace.host_ack(330, bad, 1)
    trace.axi_read(360, 0x020, 1)
    clean(run(trace))


def test_guard_error_ack_with_wrong_status_fails():
    trace = Trace()
    power_up(trace)
    bad = trace.host_write(310, 0x30, 0, 1, 3, 0x100, 0x1000, bad_guard=True)
    trace.host_ack(330, bad, 2)
    assert "host ack status" in failed(run(trace))


def test_short_write_is_a_guard_error():
    trace = Trace()
    power_up(trace)
    write = one_write(trace, sectors=2)
    trace.lines = [line for line in trace.lines if not line[2].split()[1] == "325"]
    last = max(line for line in trace.lines if line[2].split()[2] == "HIN")
    trace.lines.remove(last)
    cycle, order, text = last
    fields = text.split()
    fields[4] = "1"
    trace.lines.append((cycle, order, " ".join(fields)))
    trace.host_ack(340, write, 1)
    clean(run(trace))


def test_sequences_per_volume_and_overlap():
    trace = Trace()
    power_up(trace)
    first = one_write(trace, 310, 0x1, volume=3, lba=100, cache=0x100)
    other = one_write(trace, 318, 0x2, volume=4, lba=100, cache=0x200)
    third = one_write(trace, 326, 0x3, volume=3, lba=100, cache=0x300)
    trace.send_write(320, first, 0, EPOCH, 0)
    trace.send_write(328, other, 1, EPOCH, 0)
    trace.send_write(336, third, 2, EPOCH, 1)
    trace.receive(350, ack(2, EPOCH, 1, 3))
    trace.receive(351, ack(1, EPOCH, 0, 4))
    trace.host_ack(356, other, 0)
    trace.receive(360, ack(0, EPOCH, 0, 3))
    trace.host_ack(364, first, 0)
    trace.host_ack(365, third, 0)
    clean(run(trace))


def test_wrong_sequence_in_header_fails():
    trace = Trace()
    power_up(trace)
    first = one_write(trace, 310, 0x1, volume=3)
    trace.send_write(320, first, 0, EPOCH, 1)
    assert failed(run(trace)) == {"WRITE header fields"}


def test_ack_with_wrong_epoch_is_dropped():
    trace = Trace()
    power_up(trace)
    write = one_write(trace)
    trace.send_write(320, write, 4, EPOCH, 0)
    trace.receive(340, ack(4, EPOCH + 1, 0, 3))
    trace.host_ack(346, write, 0)
    assert failed(run(trace)) == {"host ack after own ACK"}


def test_entry_beyond_table_size_fails():
    trace = Trace()
    power_up(trace)
    write = one_write(trace)
    trace.send_write(320, write, 40, EPOCH, 0)
    assert failed(run(trace, owt_entries=32)) == {"entry index within the table"}
    assert not failed(run(trace, owt_entries=64))


def test_entry_reused_while_open_fails():
    trace = Trace()
    power_up(trace)
    first = one_write(trace, 310, 0x1, volume=3)
    second = one_write(trace, 318, 0x2, volume=4)
    trace.send_write(320, first, 7, EPOCH, 0)
    trace.send_write(330, second, 7, EPOCH, 0)
    assert "entry free at insert" in failed(run(trace))


def test_peer_log_limit():
    trace = Trace()
    power_up(trace, held=1023)
    first = one_write(trace, 310, 0x1, volume=3)
    second = one_write(trace, 318, 0x2, volume=4)
    trace.send_write(320, first, 0, EPOCH, 0)
    trace.send_write(330, second, 1, EPOCH, 0)
    assert failed(run(trace)) == {"peer log never past 1024"}


def test_retire_frees_room_in_peer_log():
    trace = Trace()
    power_up(trace, held=1023)
    first = one_write(trace, 310, 0x1, volume=3)
    second = one_write(trace, 318, 0x2, volume=4)
    trace.send_write(320, first, 0, EPOCH, 0)
    trace.axi_write(330, 0x014, 10)
    trace.link_message(336, count_message(RETIRE, 10))
    trace.send_write(340, second, 1, EPOCH, 0)
    trace.axi_read(380, 0x040, 1015)
    clean(run(trace))


def test_refused_retire_command():
    trace = Trace()
    power_up(trace, held=5)
    trace.axi_write(330, 0x014, 6)
    trace.axi_write(340, 0x014, 0)
    trace.axi_read(400, 0x030, 2)
    clean(run(trace))
    trace.link_message(350, count_message(RETIRE, 6))
    assert "RETIRE sent for an accepted command" in failed(run(trace))


def test_accepted_retire_command_must_be_sent():
    trace = Trace()
    power_up(trace, held=5)
    trace.axi_write(400, 0x014, 3)
    trace.add(700, "LCRED")
    assert "RETIRE sent for an accepted command" in failed(run(trace))


def test_counters_clear_on_read():
    trace = Trace()
    power_up(trace)
    for index in range(3):
        bad = trace.host_write(310 + 8 * index, 0x40 + index, 0, 1, 3, 0x100, 0x1000,
                               bad_guard=True)
        trace.host_ack(340 + index, bad, 1)
    trace.axi_read(400, 0x020, 3)
    trace.axi_read(404, 0x020, 0)
    clean(run(trace))
    trace.axi_read(408, 0x020, 3)
    assert "counter value" in failed(run(trace))


def test_unmapped_register_needs_slverr():
    trace = Trace()
    power_up(trace)
    trace.axi_read(400, 0x018, 0, response=2)
    trace.axi_write(404, 0x0FC, 1, response=2)
    clean(run(trace))
    trace.axi_read(408, 0x01C, 0, response=0)
    assert failed(run(trace)) == {"AXI response"}


def test_intake_enable_holds_new_writes():
    trace = Trace()
    power_up(trace)
    trace.axi_write(300, 0x004, 0)
    trace.axi_read(340, 0x004, 0)
    one_write(trace, 350)
    assert "intake stops while INTAKE_EN is 0" in failed(run(trace))


def log_messages(count, volumes=512):
    return [record(LOG, 0, 9, index // volumes, index % volumes, index, 1, index)
            for index in range(count)]


def test_mirror_log_full_and_held_reply():
    trace = Trace()
    power_up(trace)
    for index, message in enumerate(log_messages(1025)):
        trace.receive(300 + index, message)
    trace.axi_read(1400, 0x044, 1024)
    trace.axi_read(1404, 0x02C, 1)
    trace.receive(1410, count_message(LINK_RESET, 0))
    trace.link_message(1420, count_message(HELD, 1024))
    clean(run(trace))


def test_log_sequence_check_and_unset_after_link_reset():
    trace = Trace()
    power_up(trace)
    messages = [record(LOG, 0, 9, 5, 7, 0, 1, 0), record(LOG, 0, 9, 7, 7, 1, 1, 0),
                record(LOG, 0, 9, 6, 7, 2, 1, 0)]
    for index, message in enumerate(messages):
        trace.receive(300 + 2 * index, message)
    trace.receive(310, count_message(LINK_RESET, 0))
    trace.link_message(315, count_message(HELD, 2))
    trace.receive(320, record(LOG, 0, 9, 0, 7, 3, 1, 0))
    trace.axi_read(700, 0x044, 3)
    trace.axi_read(704, 0x02C, 1)
    clean(run(trace))


def test_retire_errors_from_peer():
    trace = Trace()
    power_up(trace)
    trace.receive(300, record(LOG, 0, 9, 0, 7, 0, 1, 0))
    trace.receive(302, count_message(RETIRE, 0))
    trace.receive(304, count_message(RETIRE, 2))
    trace.axi_read(400, 0x030, 2)
    trace.axi_read(404, 0x044, 1)
    clean(run(trace))


def test_replay_takes_logs_appended_during_it():
    trace = Trace()
    power_up(trace)
    messages = log_messages(4)
    trace.receive(300, messages[0])
    trace.receive(302, messages[1])
    trace.add(310, "FOV 1")
    trace.add(320, f"RPL {messages[0]:032x}")
    trace.receive(322, messages[2])
    trace.add(330, f"RPL {messages[1]:032x}")
    trace.add(340, f"RPL {messages[2]:032x}")
    trace.axi_read(400, 0x050, 3)
    clean(run(trace))


def test_replay_must_reach_the_tail():
    trace = Trace()
    power_up(trace)
    messages = log_messages(3)
    for index, message in enumerate(messages):
        trace.receive(300 + 2 * index, message)
    trace.add(310, "FOV 1")
    trace.add(320, f"RPL {messages[0]:032x}")
    trace.add(600, "LCRED")
    assert failed(run(trace)) == {"replay reaches the tail"}


def test_second_trigger_is_ignored():
    trace = Trace()
    power_up(trace)
    messages = log_messages(3)
    for index, message in enumerate(messages):
        trace.receive(300 + 2 * index, message)
    trace.add(310, "FOV 1")
    trace.add(320, f"RPL {messages[0]:032x}")
    trace.axi_write(324, 0x010, 1)
    trace.add(330, f"RPL {messages[0]:032x}")
    assert "replay order" in failed(run(trace))


def test_retire_during_replay_moves_the_pointer():
    trace = Trace()
    power_up(trace)
    messages = log_messages(4)
    for index, message in enumerate(messages):
        trace.receive(300 + 2 * index, message)
    trace.add(310, "FOV 1")
    trace.add(320, f"RPL {messages[0]:032x}")
    trace.receive(322, count_message(RETIRE, 3))
    trace.add(330, f"RPL {messages[3]:032x}")
    clean(run(trace))


def test_replay_may_not_skip_a_held_record():
    trace = Trace()
    power_up(trace)
    messages = log_messages(3)
    for index, message in enumerate(messages):
        trace.receive(300 + 2 * index, message)
    trace.add(310, "FOV 1")
    trace.add(320, f"RPL {messages[0]:032x}")
    trace.add(330, f"RPL {messages[2]:032x}")
    assert "replay order" in failed(run(trace))


def test_link_reset_aborts_sent_writes():
    trace = Trace()
    power_up(trace)
    acked = one_write(trace, 310, 0x1, volume=3, lba=0x100)
    sent = one_write(trace, 318, 0x2, volume=4, lba=0x100)
    waiting = one_write(trace, 326, 0x3, volume=5, lba=0x100)
    trace.send_write(320, acked, 0, EPOCH, 0)
    trace.send_write(330, sent, 1, EPOCH, 0)
    trace.receive(338, ack(0, EPOCH, 0, 3))
    trace.receive(340, count_message(LINK_RESET, 0))
    trace.link_message(345, count_message(HELD, 0))
    trace.host_ack(346, acked, 0)
    trace.host_ack(347, sent, 3)
    trace.send_write(350, waiting, 2, EPOCH + 1, 0)
    trace.receive(352, ack(1, EPOCH, 0, 4))
    trace.receive(360, ack(2, EPOCH + 1, 0, 5))
    trace.host_ack(366, waiting, 0)
    trace.axi_read(420, 0x034, 1)
    trace.axi_read(424, 0x028, 1)
    trace.axi_read(428, 0x00C, 1)
    clean(run(trace))


def test_link_reset_abort_cannot_be_skipped():
    trace = Trace()
    power_up(trace)
    sent = one_write(trace, 310, 0x1, volume=4)
    trace.send_write(320, sent, 1, EPOCH, 0)
    trace.receive(340, count_message(LINK_RESET, 0))
    trace.link_message(345, count_message(HELD, 0))
    trace.receive(352, ack(1, EPOCH, 0, 4))
    trace.host_ack(360, sent, 0)
    assert failed(run(trace)) == {"host ack status", "host ack after own ACK"}


def test_core_reset_advances_epoch_and_restarts_sequences():
    trace = Trace()
    power_up(trace)
    first = one_write(trace, 310, 0x1, volume=3)
    trace.send_write(320, first, 0, EPOCH, 0)
    trace.add(340, "RST core 0")
    trace.add(350, "RST core 1")
    trace.rx_grant(610)
    trace.credits(610, 20)
    trace.link_message(620, count_message(LINK_RESET, 0, tag=EPOCH + 1))
    trace.receive(630, count_message(HELD, 1, tag=EPOCH + 1))
    second = one_write(trace, 640, 0x2, volume=3)
    trace.send_write(650, second, 0, EPOCH + 1, 0)
    trace.receive(670, ack(0, EPOCH + 1, 0, 3))
    trace.host_ack(675, second, 0)
    trace.axi_read(700, 0x04C, EPOCH + 1)
    clean(run(trace))


def test_quiet_after_core_reset():
    trace = Trace()
    power_up(trace)
    trace.add(340, "RST core 0")
    trace.add(350, "RST core 1")
    trace.credits(400, 4)
    trace.link_message(420, count_message(LINK_RESET, 0))
    trace.add(430, "LRXCRED")
    trace.axi_read(440, 0x000, 0x4D434531)
    assert failed(run(trace)) >= {"link quiet in reset and while clearing",
                                  "rx credits quiet in reset and while clearing",
                                  "AXI accepts nothing in reset"}


def test_link_reset_must_lead_after_reset():
    trace = Trace()
    power_up(trace)
    trace.add(340, "RST core 0")
    trace.add(350, "RST core 1")
    trace.credits(610, 4)
    trace.link_message(620, count_message(RETIRE, 1))
    assert "LINK_RESET first after reset" in failed(run(trace))


def test_cache_write_with_wrong_data_fails():
    trace = Trace()
    power_up(trace)
    write = one_write(trace)
    trace.send_write(320, write, 0, EPOCH, 0)
    trace.lines = [line for line in trace.lines if "CWR 001003" not in line[2]]
    trace.add(340, f"CWR 001003 {0:0128x}")
    assert failed(run(trace)) == {"cache write expected", "every cache write issued"}


def test_link_beat_with_wrong_data_fails():
    trace = Trace()
    power_up(trace)
    write = one_write(trace)
    write["beats"][5] ^= 1
    trace.send_write(320, write, 0, EPOCH, 0)
    assert "link beat data" in failed(run(trace))


def test_released_write_may_be_overtaken_at_the_host_ack_port():
    trace = Trace()
    power_up(trace)
    older = one_write(trace, 310, 0x1, volume=3, lba=0x100)
    younger = one_write(trace, 318, 0x2, volume=3, lba=0x100, cache=0x2000)
    trace.send_write(320, older, 0, EPOCH, 0)
    trace.send_write(330, younger, 1, EPOCH, 1)
    trace.receive(340, ack(0, EPOCH, 0, 3))
    trace.receive(342, ack(1, EPOCH, 1, 3))
    trace.host_ack(350, younger, 0)
    trace.host_ack(351, older, 0)
    clean(run(trace))


def test_chained_overlap_waits_for_the_oldest():
    trace = Trace()
    power_up(trace)
    oldest = one_write(trace, 310, 0x1, volume=3, lba=0, sectors=1)
    middle = trace.host_write(318, 0x2, 0, 2, 3, 0, 0x2000)
    youngest = one_write(trace, 334, 0x3, volume=3, lba=1, cache=0x3000)
    trace.send_write(320, oldest, 0, EPOCH, 0)
    trace.send_write(336, middle, 1, EPOCH, 1)
    trace.send_write(352, youngest, 2, EPOCH, 2)
    trace.receive(370, ack(1, EPOCH, 1, 3))
    trace.receive(372, ack(2, EPOCH, 2, 3))
    trace.host_ack(380, youngest, 0)
    assert failed(run(trace)) >= {"host ack after earlier overlapping writes"}


def header_racing_a_link_reset(epoch, status):
    trace = Trace()
    power_up(trace)
    write = one_write(trace)
    trace.receive(319, count_message(LINK_RESET, 0, tag=7))
    trace.send_write(321, write, 0, epoch, 0)
    trace.link_message(330, count_message(HELD, 0, tag=7))
    if status == 0:
        trace.receive(340, ack(0, epoch, 0, 3))
    trace.host_ack(346, write, status)
    return run(trace)


def test_header_with_the_old_epoch_after_a_link_reset_is_aborted():
    clean(header_racing_a_link_reset(EPOCH, 3))
    assert failed(header_racing_a_link_reset(EPOCH, 0)) == {"host ack status",
                                                             "host ack after own ACK"}


def test_header_with_the_new_epoch_before_the_held_reply_fails():
    assert failed(header_racing_a_link_reset(EPOCH + 1, 0)) == {
        "no WRITE header while a HELD reply is pending"}


def test_epoch_advances_on_every_peer_link_reset():
    trace = Trace()
    power_up(trace)
    trace.receive(300, count_message(LINK_RESET, 0, tag=4))
    trace.link_message(305, count_message(HELD, 0, tag=4))
    trace.receive(310, count_message(LINK_RESET, 0, tag=5))
    trace.link_message(315, count_message(HELD, 0, tag=5))
    trace.axi_read(360, 0x04C, EPOCH + 2)
    write = one_write(trace, 320)
    trace.send_write(332, write, 0, EPOCH + 2, 0)
    clean(run(trace))
    trace.axi_read(364, 0x04C, EPOCH)
    assert failed(run(trace)) == {"EPOCH value"}


def test_epoch_is_one_after_power_up():
    trace = Trace()
    power_up(trace)
    trace.axi_read(300, 0x04C, 0)
    assert failed(run(trace)) == {"EPOCH value"}


def test_link_reset_carries_our_epoch():
    trace = Trace()
    power_up(trace, tag=0)
    assert failed(run(trace)) == {"LINK_RESET carries our epoch"}


def test_held_reply_carries_the_tag_it_answers():
    trace = Trace()
    power_up(trace)
    trace.receive(300, count_message(LINK_RESET, 0, tag=4))
    trace.link_message(305, count_message(HELD, 0, tag=3))
    assert failed(run(trace)) == {"HELD carries the tag of the LINK_RESET it answers"}


def test_link_reset_replaces_a_pending_held_reply():
    trace = Trace()
    power_up(trace)
    trace.receive(300, record(LOG, 0, 9, 0, 7, 0, 1, 0))
    trace.receive(302, count_message(LINK_RESET, 0, tag=4))
    trace.receive(304, count_message(LINK_RESET, 0, tag=5))
    trace.link_message(340, count_message(HELD, 1, tag=5))
    trace.add(700, "LCRED")
    clean(run(trace))
    trace.link_message(345, count_message(HELD, 1, tag=4))
    assert "HELD answers a received LINK_RESET" in failed(run(trace))


def test_held_with_another_tag_is_ignored():
    trace = Trace()
    power_up(trace, held=7)
    trace.receive(292, count_message(HELD, 30, tag=1))
    trace.receive(294, count_message(HELD, 40, tag=9))
    trace.axi_read(400, 0x040, 7)
    clean(run(trace))


def test_log_and_retire_dropped_while_the_link_is_down():
    trace = Trace()
    power_up(trace, held=None)
    trace.receive(284, record(LOG, 0, 9, 0, 7, 0, 1, 0))
    trace.receive(286, count_message(RETIRE, 1))
    trace.receive(290, count_message(HELD, 0, tag=1))
    trace.receive(292, record(LOG, 0, 9, 1, 7, 1, 1, 0))
    trace.axi_read(400, 0x02C, 1)
    trace.axi_read(404, 0x030, 1)
    trace.axi_read(408, 0x044, 1)
    clean(run(trace))


def lost_link_reset(resend):
    trace = Trace()
    power_up(trace, held=None)
    trace.receive(300, count_message(LINK_RESET, 0, tag=6))
    if resend:
        trace.link_message(304, count_message(LINK_RESET, 0, tag=1))
    trace.link_message(306, count_message(HELD, 0, tag=6))
    trace.receive(320, count_message(HELD, 3, tag=1))
    trace.receive(330, count_message(HELD, 9, tag=1))
    trace.axi_read(400, 0x040, 3)
    trace.add(700, "LCRED")
    return run(trace)


def test_link_reset_sent_again_for_a_new_tag_while_the_link_is_down():
    clean(lost_link_reset(resend=True))
    assert failed(lost_link_reset(resend=False)) == {
        "our LINK_RESET again ahead of the HELD reply"}


def test_link_reset_not_sent_again_without_a_new_tag():
    trace = Trace()
    power_up(trace)
    trace.receive(300, count_message(LINK_RESET, 0, tag=6))
    trace.link_message(304, count_message(LINK_RESET, 0, tag=1))
    trace.link_message(306, count_message(HELD, 0, tag=6))
    assert failed(run(trace)) == {
        "LINK_RESET again only for a new peer tag while the link is down"}


def test_retire_commands_may_merge():
    trace = Trace()
    power_up(trace, held=10)
    trace.axi_write(300, 0x014, 2)
    trace.axi_write(302, 0x014, 3)
    trace.link_message(310, count_message(RETIRE, 5))
    trace.axi_read(400, 0x040, 5)
    trace.add(700, "LCRED")
    clean(run(trace))


def test_merged_retire_must_match_the_commands():
    trace = Trace()
    power_up(trace, held=10)
    trace.axi_write(300, 0x014, 2)
    trace.axi_write(302, 0x014, 3)
    trace.link_message(310, count_message(RETIRE, 4))
    assert "RETIRE sent for an accepted command" in failed(run(trace))


def test_retire_command_counts_against_those_not_yet_sent():
    trace = Trace()
    power_up(trace, held=4)
    trace.axi_write(300, 0x014, 3)
    trace.axi_write(302, 0x014, 3)
    trace.link_message(310, count_message(RETIRE, 3))
    trace.axi_read(400, 0x030, 1)
    trace.axi_read(404, 0x040, 1)
    trace.add(700, "LCRED")
    clean(run(trace))


def test_retire_may_ride_on_a_beat_but_not_go_alone_inside_a_write():
    trace = Trace()
    power_up(trace, held=4)
    write = one_write(trace)
    trace.axi_write(300, 0x014, 1)
    trace.send_write(320, write, 0, EPOCH, 0, message=count_message(RETIRE, 1))
    clean(run(trace))
    trace = Trace()
    power_up(trace, held=4)
    write = one_write(trace)
    trace.axi_write(300, 0x014, 1)
    trace.send_write(320, write, 0, EPOCH, 0, message=count_message(RETIRE, 1), alone=True)
    assert failed(run(trace)) == {"no lone message inside a write"}


def test_error_ack_may_not_pass_an_owed_table_ack():
    trace = Trace()
    power_up(trace)
    write = one_write(trace)
    trace.send_write(320, write, 0, EPOCH, 0)
    trace.receive(330, ack(0, EPOCH, 0, 3))
    bad = trace.host_write(340, 0x30, 0, 1, 4, 0x100, 0x2000, bad_guard=True)
    trace.host_ack(360, bad, 1)
    trace.host_ack(361, write, 0)
    assert failed(run(trace)) == {"host ack port serves the table first"}


def ack_latency_trace(hack_cycle):
    trace = Trace()
    power_up(trace)
    write = one_write(trace)
    trace.send_write(320, write, 0, EPOCH, 0)
    trace.receive(340, ack(0, EPOCH, 0, 3))
    trace.host_ack(hack_cycle, write, 0)
    return trace


def test_ack_latency_counts_cycles_not_labels():
    # ACK sampled at edge 340, host_ack_valid after edge 345 shows as label 346
    clean(run(ack_latency_trace(346), ack_latency=5))
    assert failed(run(ack_latency_trace(347), ack_latency=5)) == {"ACK to host ack latency"}
    clean(run(ack_latency_trace(347)))


def test_ack_latency_skips_an_ack_that_waited_in_the_queue():
    trace = ack_latency_trace(372)
    trace.lines = [line for line in trace.lines if not (line[0] == 343 and "LRXCRED" in line[2])]
    trace.add(370, "LRXCRED")
    clean(run(trace, ack_latency=5))


# corrected link rules
def test_lone_message_between_writes_carries_zero_data():
    def lone_retire(data):
        trace = Trace()
        power_up(trace, held=4)
        trace.axi_write(340, 0x014, 1)
        trace.link_message(350, count_message(RETIRE, 1), data=data)
        return run(trace)
    clean(lone_retire(0))
    assert failed(lone_retire(1 << 511)) == {"lone message carries zero data"}
    trace = Trace()
    power_up(trace)
    trace.lines = [line for line in trace.lines if "LTX" not in line[2]]
    trace.link_message(280, count_message(LINK_RESET, 0, tag=1), data=0xFF)
    assert failed(run(trace)) == {"lone message carries zero data"}


def test_message_on_a_write_beat_carries_that_beat():
    trace = Trace()
    power_up(trace, held=4)
    write = one_write(trace)
    trace.axi_write(300, 0x014, 1)
    trace.send_write(320, write, 0, EPOCH, 0, message=count_message(RETIRE, 1))
    clean(run(trace))


def test_ack_carries_the_header_bits_123_to_77():
    header = record(1, 17, 200, 0xABCDEF, 300, 0x123456789AB, 4, 0x0F0F0F)
    ack_message = mce_model.make_ack(17, 200, 0xABCDEF, 300)
    mask = (1 << 124) - (1 << 77)
    assert ack_message & mask == header & mask
    assert ack_message & ~mask == mce_model.ACK << 124
    fields = mce_model.record_fields(ack_message)
    assert (fields["entry"], fields["epoch"], fields["sequence"], fields["volume"]) == (
        17, 200, 0xABCDEF, 300)


def test_ack_with_wrong_volume_is_dropped():
    def wrong_volume_first(host_ack_cycle):
        trace = Trace()
        power_up(trace)
        write = one_write(trace, volume=3)
        trace.send_write(320, write, 4, EPOCH, 0)
        trace.receive(340, ack(4, EPOCH, 0, 4))
        trace.axi_read(400, 0x028, 1)
        trace.receive(410, ack(4, EPOCH, 0, 3))
        trace.host_ack(host_ack_cycle, write, 0)
        return run(trace)
    clean(wrong_volume_first(416))
    results = wrong_volume_first(346)
    assert "host ack after own ACK" in failed(results)
    assert "carried volume 4" in results.messages["host ack after own ACK"][0]


def test_repeated_ack_of_a_freed_write_does_not_release_another_volume():
    # the motivating case: entry 0, sequence 0 and one epoch for volumes 100 and 101
    clean(run(make_traces.ack_other_volume()))
    results = run(make_traces.ack_other_volume(bad=True))
    assert {"host ack after own ACK", "counter value"} <= failed(results)


def aborted_overlaps(order, acked=()):
    """Three writes sent and cut by a peer LINK_RESET: A and B overlap on volume 3 (A
    older, in entry 6, B in entry 1), C is on volume 4 in entry 0. order gives the
    status 3 host acks, acked the writes whose ACK came before the LINK_RESET."""
    trace = Trace()
    power_up(trace)
    writes = {"A": one_write(trace, 310, 0x1, volume=3, lba=0x100, cache=0x1000),
              "B": trace.host_write(318, 0x2, 0, 2, 3, 0xFF, 0x2000),
              "C": one_write(trace, 334, 0x3, volume=4, lba=0x100, cache=0x3000)}
    entries = {"A": (6, 0, 3), "B": (1, 1, 3), "C": (0, 0, 4)}
    trace.send_write(340, writes["A"], 6, EPOCH, 0)
    trace.send_write(350, writes["B"], 1, EPOCH, 1)
    trace.send_write(368, writes["C"], 0, EPOCH, 0)
    for index, name in enumerate(acked):
        entry, sequence, volume = entries[name]
        trace.receive(380 + index, ack(entry, EPOCH, sequence, volume))
    trace.receive(390, count_message(LINK_RESET, 0, tag=7))
    trace.link_message(400, count_message(HELD, 0, tag=7))
    for index, name in enumerate(order):
        trace.host_ack(402 + index, writes[name], 3)
    trace.axi_read(460, 0x034, 3)
    trace.add(700, "LCRED")
    return run(trace)


def test_aborts_leave_oldest_first_among_overlaps():
    # C, B's lower entry and A may go in any order as long as A goes before B
    clean(aborted_overlaps("CAB"))
    clean(aborted_overlaps("ACB"))
    clean(aborted_overlaps("ABC"))
    clean(aborted_overlaps("ABC", acked="B"))
    assert failed(aborted_overlaps("CBA")) == {"abort host ack after earlier overlapping writes"}
    assert failed(aborted_overlaps("BAC", acked="B")) == {
        "abort host ack after earlier overlapping writes"}


def test_every_aborted_write_owes_its_host_ack():
    results = aborted_overlaps("C")
    messages = results.messages["every host ack issued"]
    assert failed(results) >= {"every host ack issued"}
    assert len(messages) == 2
    results = aborted_overlaps("CA")
    assert len(results.messages["every host ack issued"]) == 1


def retire_around_peer_reset(retire_cycle=None, held_cycle=374, command_cycle=340):
    trace = Trace()
    power_up(trace, credits=1, held=5)
    trace.axi_write(command_cycle, 0x014, 2)
    trace.receive(366, count_message(LINK_RESET, 0, tag=7))
    trace.credits(368, 4)
    if retire_cycle is not None:
        trace.link_message(retire_cycle, count_message(RETIRE, 2))
    trace.link_message(held_cycle, count_message(HELD, 0, tag=7))
    trace.axi_read(420, 0x030, 0)
    trace.axi_read(424, 0x040, 0)
    trace.add(700, "LCRED")
    return run(trace)


def test_retire_pending_at_the_peer_reset_is_dropped_without_a_count():
    clean(retire_around_peer_reset())


def test_retire_may_leave_before_the_peer_reset_is_taken():
    # between link_rx and the HELD reply the RETIRE may have left before the take
    clean(retire_around_peer_reset(retire_cycle=372))


def test_no_retire_after_the_held_reply_to_a_peer_reset():
    assert failed(retire_around_peer_reset(retire_cycle=376)) == {
        "RETIRE sent for an accepted command", "RETIRE frees only records the peer holds"}
    # past the latest take the RETIRE cannot have left before it, HELD reply or not
    assert failed(retire_around_peer_reset(retire_cycle=390, held_cycle=372)) == {
        "RETIRE sent for an accepted command", "RETIRE frees only records the peer holds"}


def test_retire_command_once_peer_log_count_is_zero_is_refused_and_counted():
    trace = Trace()
    power_up(trace, held=5)
    trace.receive(300, count_message(LINK_RESET, 0, tag=7))
    trace.link_message(304, count_message(HELD, 0, tag=7))
    trace.axi_write(400, 0x014, 1)
    trace.axi_read(460, 0x030, 1)
    trace.add(700, "LCRED")
    clean(run(trace))
    trace.link_message(406, count_message(RETIRE, 1))
    assert failed(run(trace)) == {"RETIRE sent for an accepted command",
                                  "RETIRE frees only records the peer holds"}


def test_retire_after_a_peer_reset_frees_records_sent_since():
    trace = Trace()
    power_up(trace, held=5)
    trace.receive(300, count_message(LINK_RESET, 0, tag=7))
    trace.link_message(304, count_message(HELD, 0, tag=7))
    write = one_write(trace, 310)
    trace.send_write(322, write, 0, EPOCH + 1, 0)
    trace.axi_write(400, 0x014, 1)
    trace.link_message(406, count_message(RETIRE, 1))
    trace.axi_read(460, 0x030, 0)
    trace.axi_read(464, 0x040, 0)
    trace.add(700, "LCRED")
    clean(run(trace))
    trace = Trace()
    power_up(trace, held=5)
    trace.receive(300, count_message(LINK_RESET, 0, tag=7))
    trace.link_message(304, count_message(HELD, 0, tag=7))
    write = one_write(trace, 310)
    trace.send_write(322, write, 0, EPOCH + 1, 0)
    trace.axi_write(400, 0x014, 2)
    trace.link_message(406, count_message(RETIRE, 2))
    assert failed(run(trace)) >= {"RETIRE frees only records the peer holds"}


def test_retire_command_just_before_the_peer_reset_may_meet_the_take():
    # The command acts on clk after its AXW line, so one written just before the
    # LINK_RESET reaches link_rx may meet the take: refused and counted, or dropped.
    for errors in (0, 1):
        trace = Trace()
        power_up(trace, held=5)
        trace.axi_write(346, 0x014, 5)
        trace.receive(348, count_message(LINK_RESET, 0, tag=9))
        trace.link_message(353, count_message(HELD, 0, tag=9))
        trace.axi_read(484, 0x030, errors)
        trace.add(700, "LCRED")
        clean(run(trace))
    trace.axi_read(490, 0x030, 1)
    assert failed(run(trace)) == {"counter value"}


def test_axi_access_taken_before_a_core_reset_may_complete_in_it():
    def read_in_reset(cycle):
        trace = Trace()
        power_up(trace)
        trace.add(340, "RST core 0")
        trace.axi_read(cycle, 0x008, 0)
        trace.add(370, "RST core 1")
        return run(trace)
    # answered 8 cycles after rst_n fell, with the reset's STATUS
    clean(read_in_reset(348))
    assert "AXI accepts nothing in reset" in failed(read_in_reset(366))
