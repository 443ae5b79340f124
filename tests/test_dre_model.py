import json
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import dre_model as m  # noqa: E402

CASES = pathlib.Path(__file__).resolve().parent / "cases"


def make_line(index, phases, lap=0):
    data = 0
    for slot, phase in enumerate(phases):
        descriptor = (int(phase) << m.PHASE_BIT) | (lap << 32) | (index * 4 + slot)
        data = m.line_with_slot(data, slot, descriptor)
    return data


def ring_cases():
    return json.loads((CASES / "ring_sequences.json").read_text())["cases"]


@pytest.mark.parametrize("case", ring_cases(), ids=lambda case: case["name"])
def test_ring_sequence(case):
    ring = m.Ring(base=0x1000, size=case["size"])
    ring.enable()
    for (index, phases), expected in zip(case["copies"], case["delivered"]):
        delivered = ring.offer(ring.base + index, make_line(index, phases))
        assert len(delivered) == expected
        for descriptor in delivered:
            assert m.phase_of(descriptor) == int(phases[(descriptor & 0xFFFF) % 4])
    assert [ring.head_line, ring.head_slot, ring.phase] == case["head"]


def test_descriptors_leave_in_ring_order_over_laps():
    ring = m.Ring(base=0x40, size=3)
    ring.enable()
    memory = {}
    order = []
    for n in range(3 * 4 * 4):
        line = (n // 4) % 3
        lap = n // 12
        memory[line] = m.line_with_slot(memory.get(line, 0), n % 4, ((1 - lap % 2) << m.PHASE_BIT) | n)
        if n % 4 == 3:
            order += [d & 0xFFFF for d in ring.offer(ring.base + line, memory[line])]
    assert order == list(range(48))


def test_disabled_ring_drops_and_restarts_at_line_zero():
    ring = m.Ring(base=0x80, size=4)
    ring.enable()
    ring.offer(0x80, make_line(0, "1111"))
    assert ring.head_line == 1
    ring.disable()
    assert ring.offer(0x81, make_line(1, "1111")) == []
    ring.enable()
    assert (ring.head_line, ring.head_slot, ring.phase) == (0, 0, 1)
    ring.enable()
    assert ring.ctrl_value() == 0x9


def test_ring_size_rules():
    with pytest.raises(m.ProtocolError):
        m.Ring(base=0, size=1).enable()
    m.Ring(base=0, size=4095).enable()


def register_steps():
    steps = []
    for text in (CASES / "register_accesses.txt").read_text().splitlines():
        fields = text.split()
        if fields and not text.startswith("#"):
            steps.append(fields)
    return steps


def test_register_accesses():
    engine = m.Engine()
    steps = register_steps()
    assert steps
    for fields in steps:
        if fields[0] == "reset":
            engine.reset_clk(apb_too=fields[1] == "both")
            continue
        op, address, data, error = fields[0], int(fields[1], 16), int(fields[2], 16), int(fields[3])
        if op == "W":
            assert engine.write(address, data) == error, fields
        else:
            assert engine.read(address) == (data, error), fields


def test_access_during_either_reset_fails_without_effect():
    engine = m.Engine()
    engine.write(m.ADDR_CTRL, 0x0803)
    for domain in ("clk_in_reset", "apb_in_reset"):
        setattr(engine, domain, True)
        assert engine.read(m.ADDR_ID) == (0, 1)
        assert engine.write(m.ADDR_CTRL, 0x0101) == 1
        setattr(engine, domain, False)
    assert engine.read(m.ADDR_CTRL) == (0x0803, 0)


def test_ecc_counters_saturate_and_clear_by_half():
    engine = m.Engine()
    engine.count_ecc(corrected=0x1_0005, uncorrectable=3)
    assert engine.read(m.ADDR_ECC_STATUS) == (0x0003_FFFF, 0)
    engine.write(m.ADDR_ECC_STATUS, 0x0000_0100)
    assert engine.read(m.ADDR_ECC_STATUS) == (0x0003_0000, 0)
    engine.write(m.ADDR_ECC_STATUS, 0x8000_0000)
    assert engine.read(m.ADDR_ECC_STATUS) == (0, 0)


def test_ctrl_fields():
    engine = m.Engine()
    assert engine.window() == 2
    assert engine.interval_cycles() == 64
    engine.write(m.ADDR_CTRL, 0x0000_0003)
    assert engine.interval_cycles() == 16
    assert engine.window() == 3


def test_engine_delivers_only_for_the_owning_enabled_ring():
    engine = m.Engine()
    for address, data in ((0x400, 0x40 << 6), (0x404, 0), (0x408, 4), (0x40C, 1),
                          (0x410, 0x80 << 6), (0x414, 0), (0x418, 4)):
        assert engine.write(address, data) == 0
    line = make_line(0, "1111")
    assert engine.deliver(0x40, line) == [(0, m.slot_of(line, slot)) for slot in range(4)]
    assert engine.deliver(0x80, line) == []


def test_snoop_outcomes():
    assert m.decode_snoop_response(m.snoop_response(0x5A, "held")) == (0x5A, 1, 0)
    assert m.decode_snoop_response(m.snoop_response(0x01, "outstanding")) == (0x01, 0, 1)
    for state in ("refetch_waiting", "evicted", "absent"):
        assert m.decode_snoop_response(m.snoop_response(0x7F, state)) == (0x7F, 0, 0)
    with pytest.raises(m.ProtocolError):
        m.decode_snoop_response(0x300)
    with pytest.raises(m.ProtocolError):
        m.decode_snoop_response(0x400)
    assert m.decode_snoop(m.encode_snoop(0x3FF_FFFF_FFFF, 0xA5)) == (0x3FF_FFFF_FFFF, 0xA5)


def test_read_tags_and_requests():
    tag = m.encode_tag(generation=5, bank=2, buffer=3)
    assert tag == 0b101_10_011
    assert m.decode_tag(tag) == (5, 2, 3)
    request = m.encode_read_request(0x12345, tag, m.REASON_WINDOW)
    assert m.decode_read_request(request) == (0x12345, tag, m.REASON_WINDOW)
    with pytest.raises(m.ProtocolError):
        m.decode_read_request(request | (1 << 52))


def test_credits():
    credits = m.Credits()
    for _ in range(m.CREDITS):
        credits.send()
    with pytest.raises(m.ProtocolError):
        credits.send()
    credits.give()
    credits.send()
    credits.reset()
    assert credits.available == m.CREDITS
    with pytest.raises(m.ProtocolError):
        credits.give()


def test_page_aligned_rings_spread_over_sets():
    heads = [(m.bank_of(page * 64), m.set_of(page * 64)) for page in range(16)]
    assert len(set(heads)) == 16
    assert {bank for bank, _ in heads} == {0}


def load_cases(name):
    return json.loads((CASES / name).read_text())["cases"]


@pytest.mark.parametrize("case", load_cases("reset_sequences.json"), ids=lambda case: case["name"])
def test_reset_sequence(case):
    engine = m.Engine()
    for step in case["steps"]:
        action = step[0]
        if action == "reset":
            if step[1] == "apb":
                engine.reset_apb()
            else:
                engine.reset_clk(apb_too=step[1] == "both")
        elif action == "generation":
            assert engine.read(m.ADDR_GENERATION) == (step[1], 0)
        elif action == "data":
            assert engine.read_data_accepted(m.encode_tag(step[1], 0, 0)) == step[2]
        elif action == "enable":
            ring = engine.rings[step[1]]
            ring.base, ring.size = 0x40 * (step[1] + 1), 4
            ring.enable()
        elif action == "enabled":
            assert engine.rings[step[1]].enabled == step[2]
            assert engine.read(m.RING_FIRST + 16 * step[1] + 12)[0] & 1 == int(step[2])
        elif action == "send":
            for _ in range(step[1]):
                engine.credits.send()
        elif action == "send_fails":
            with pytest.raises(m.ProtocolError):
                engine.credits.send()
        elif action in ("enter", "leave"):
            setattr(engine, f"{step[1]}_in_reset", action == "enter")
        elif action == "credit":
            for _ in range(step[1]):
                engine.credit_returned()
        elif action == "credits":
            assert engine.credits.available == step[1]
        else:
            raise AssertionError(f"unknown step {step}")


@pytest.mark.parametrize("case", load_cases("link_orderings.json"), ids=lambda case: case["name"])
def test_read_never_overtakes_a_snoop_response(case):
    order = m.SnoopOrder()
    outcome = False
    try:
        for event in case["events"]:
            if event[0] == "snoop":
                order.snoop(event[1], event[2])
            elif event[0] == "read":
                order.read(event[1])
            else:
                order.response(event[1], event[2])
    except m.ProtocolError:
        outcome = True
    assert outcome == case["error"]


@pytest.mark.parametrize("case", load_cases("victim_choices.json"), ids=lambda case: case["name"])
def test_victim_choice(case):
    flags = [[bit == "1" for bit in case[name]] for name in ("valid", "pending", "reserved", "head")]
    assert m.choose_victim(*flags, case["pointer"]) == case["way"]


def test_head_line_is_asked_for_again_at_every_line_advance():
    ring = m.Ring(base=0x200, size=2)
    ring.enable()
    assert ring.offer(0x201, make_line(1, "1111")) == []
    assert len(ring.offer(0x200, make_line(0, "1111"))) == 4
    assert ring.head_reads == [0x200, 0x201]
    assert len(ring.offer(0x201, make_line(1, "1111"))) == 4
    assert ring.head_reads[-1] == 0x200
