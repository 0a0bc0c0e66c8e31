import random

import decoder_words as decoder_search
import ifec_model as model
from gen_vectors import (APPLY, APPLY_CODEWORD, BIST_STATUS, CORRECTED, DRIVE_PS, FLAG_ABORTABLE,
                         FLAG_DONE_OR_ZERO, FLAG_EITHER, FLAG_HOLD, FLAG_NEAR_RESET, ID_VALUE, INJECT_BURST,
                         INJECT_CAP, INJECT_CONTROL, INNER_CONTROL, PERIOD_PS, RESET_PS, REG_PERIOD_PS,
                         REG_PHASE_PS, REGISTER_DEFAULT, SEED, SLOT_PS, START_RESET_PS, STATUS, Scenario,
                         drive_time, edge_time, edges_upto, first_slot_after, pack_reliabilities,
                         reg_edge_time, slot_time)

LANE = 0.834


def control(mode, threshold=0):
    return mode | threshold << 8


def burst(start, length):
    return start | length << 16


def inner(enable, threshold=0, weight=0):
    return enable | threshold << 8 | weight << 16


def drive_edge_near(time):
    return round((time - 188) / PERIOD_PS) + 1


def edge_with_reg_phase(edge, offset_ps):
    """First edge from edge on whose drive time lies offset_ps before a reg_clk edge."""
    while True:
        phase = (REG_PHASE_PS - drive_time(edge)) % REG_PERIOD_PS
        if abs(phase - offset_ps) <= 450:
            return edge
        edge += 1


def startup(sc, values):
    """Resets, reload, one priming beat and the first settings; returns the first traffic edge."""
    rise = sc.reset("clk", 1, START_RESET_PS)
    sc.reset("reg", 1, START_RESET_PS)
    first = sc.first_sample_after(rise)
    sc.reload(first, first + 200, note="reload after the start reset")

    # one beat without markers lets every row load its generators, so the start settings land alone
    prime = first + 210
    sc.transmitter.skip_to_unmarked()
    sc.put(prime, *sc.transmitter.beat("clean"))

    edge = edges_upto(slot_time(first_slot_after(rise) + 4)) + 1
    sc.read(edge, 0x00, ID_VALUE)
    sc.read(edge, INJECT_CAP, 0x3FF)
    sc.read(edge, STATUS, 0, mask=0x6)
    sc.settings(edge, values)
    start = prime + 396 + 160
    sc.apply(start, note="start settings", rule="unlocked")
    return start + 125


def locked_apply(sc, edge, values, duty=LANE, style="soft", note="apply"):
    """Writes settings in traffic, pauses the input so that row 0 sees no word while the
    transfer lands, and returns (transfer, first edge after the pause)."""
    edge = sc.settings(edge, values)
    pause = edge + 1
    number, _ = sc.apply(pause + 399, low=8, high=133, note=note, rule="locked")
    return number, pause + 140


def final_apply_and_drain(sc, edge, values, beats, note="final apply"):
    number, edge = locked_apply(sc, edge, values, note=note)
    edge = sc.traffic(edge, beats, LANE)
    read_edge = edge + 200
    sc.read_apply_codeword(read_edge, number)
    sc.read(read_edge, STATUS, 0, mask=0x1)
    drained = edge + 450
    sc.idle_snapshot(drained)
    return drained + 400


# runs

def workload():
    sc = Scenario("workload", 101)
    values = {INJECT_CONTROL: control(1, 255), INJECT_CAP: 0x3FF, SEED: sc.rng.getrandbits(32),
              INNER_CONTROL: inner(1, 255, 7)}
    start = startup(sc, values)
    edge = sc.traffic(start, 1800, 1.0, "random")
    sc.window = (start + 660, edge + 398)
    drained = edge + 450
    sc.idle_snapshot(drained)
    sc.end = drained + 400
    return sc


def lane():
    sc = Scenario("lane", 202)
    values = {INJECT_CONTROL: control(1, 60), INJECT_CAP: 12, SEED: sc.rng.getrandbits(32),
              INNER_CONTROL: inner(1, 40, 2)}
    edge = startup(sc, values)
    edge = sc.traffic(edge, 1000, LANE)
    sc.counters_while_counting(edge - 500)
    values = {INJECT_CONTROL: control(2), INJECT_BURST: burst(100, 40), INJECT_CAP: 30,
              SEED: sc.rng.getrandbits(32), INNER_CONTROL: inner(1, 100, 3)}
    number, edge = locked_apply(sc, edge, values, note="burst from random")
    edge = sc.traffic(edge, 1000, LANE)
    sc.read_apply_codeword(edge - 250, number)
    drained = edge + 450
    sc.idle_snapshot(drained)
    sc.end = drained + 400
    return sc


def burst_cap():
    sc = Scenario("burst_cap", 303)
    values = {INJECT_CONTROL: control(2), INJECT_BURST: burst(0, 20), INJECT_CAP: 7,
              SEED: sc.rng.getrandbits(32)}
    edge = startup(sc, values)
    edge = sc.traffic(edge, 700, LANE)

    # a long pause puts row 0 384 beats ahead of row 3, with capped counts held for every codeword between
    edge = sc.traffic(edge + 420, 500, LANE)
    values = {INJECT_BURST: burst(534, 10), INJECT_CAP: 6}
    number, edge = locked_apply(sc, edge, values, note="burst at codeword ends")
    edge = sc.traffic(edge, 300, LANE)
    edge = sc.traffic(edge + 400, 500, LANE)
    sc.read_apply_codeword(edge - 200, number)
    drained = edge + 450
    sc.idle_snapshot(drained)
    sc.end = drained + 400
    return sc


def start_beat_after(beat, phase):
    candidate = beat + 1
    while (candidate - phase) % model.FRAME_BEATS not in (0, 22, 45):
        candidate += 1
    return candidate


def apply_run():
    sc = Scenario("apply", 404)
    values = {INJECT_CONTROL: control(1, 30), SEED: sc.rng.getrandbits(32)}
    edge = startup(sc, values)
    epoch_first_line = sc.transmitter.line - 1
    phase = (sc.transmitter.origin - epoch_first_line) % model.FRAME_BEATS
    edge = sc.traffic(edge, 600, LANE)

    values = {INJECT_CONTROL: control(2), INJECT_BURST: burst(200, 50), INJECT_CAP: 20,
              INNER_CONTROL: inner(1, 128, 2), SEED: sc.rng.getrandbits(32)}
    first, edge = locked_apply(sc, edge, values, note="burst with inner mask")
    edge = sc.traffic(edge, 700, LANE)
    sc.read_apply_codeword(edge - 100, first)

    # a transfer, then two applies while it is in flight: the second is held and the third merges with it
    values = {INJECT_CONTROL: control(1, 120), INJECT_CAP: 0x3FF, SEED: sc.rng.getrandbits(32)}
    edge = sc.settings(edge, values)
    pause = edge + 1
    beats_before = len(sc.beats)
    chain, _ = sc.apply(pause + 399, low=8, high=133, note="transfer in flight", rule="locked")
    edge = pause + 140
    target_beat = start_beat_after(beats_before - 1, phase)
    complete_beat = target_beat + 384
    edge = sc.traffic(edge, complete_beat - 130 - len(sc.beats), LANE)
    sc.read(pause + 399 + 160, STATUS, 1, mask=0x1, note="apply in flight")
    sc.write(pause + 399 + 200, INJECT_CONTROL, control(1, 200))
    sc.write(pause + 399 + 200, INJECT_CAP, 5)
    sc.write(pause + 399 + 200, APPLY, 0, note="held apply")
    sc.write(pause + 399 + 250, INJECT_CONTROL, control(1, 90))
    sc.write(pause + 399 + 250, INJECT_CAP, 0x3FF)
    sc.write(pause + 399 + 250, SEED, sc.rng.getrandbits(32))
    sc.write(pause + 399 + 250, INNER_CONTROL, inner(1, 60, 4))
    held = sc.held_apply(pause + 399 + 250, chain, note="merged held apply")
    edge = sc.traffic(edge + 290, 131, 1.0)
    edge = sc.traffic(edge, 700, LANE)
    sc.read_apply_codeword(edge - 150, held)
    sc.read(edge - 150, STATUS, 0, mask=0x1)
    drained = edge + 450
    sc.idle_snapshot(drained)
    sc.end = reset_after_completion(sc, drained + 700)
    return sc


# rst_n just after a transfer completes

RESET_STEPS = 41
STEP_PS = 1000

# Each fall lies this far past its step, so that step 0 does not meet the clk edge of the
# completion in simulation.
STEP_MARGIN_PS = 100


def completion_edge(sc, begin, number):
    """Edge at which transfer number completes, the same for every landing cycle. The model runs
    from begin, an edge with rst_n low, since that reset clears all state that the transfer meets."""
    shift = begin - 1
    beats = {edge - shift: value for edge, value in sc.beats.items() if edge > begin}
    numbers = [index for index, spec in enumerate(sc.transfers) if spec.low > begin]
    assert number in numbers and all(sc.transfers[index].after is None for index in numbers)
    found = set()
    for variant in ("low", "high"):
        transfers = []
        for index in numbers:
            spec = sc.transfers[index]
            land = spec.low if variant == "low" else spec.high
            transfers.append(model.Transfer(spec.settings, land_edge=land - shift))
        result = model.UnitModel().run(sc.transfers[number].high + 700 - shift, beats,
                                       lambda edge: sc.clk_reset_low(edge + shift),
                                       lambda edge: sc.bist_high(edge + shift), transfers)
        found.add(result.transfers[numbers.index(number)].complete_edge)
    assert len(found) == 1 and None not in found, f"{sc.name}: transfer {number} completes at {found}"
    return found.pop() + shift


def reset_after_completion(sc, edge):
    """Locked transfers, each followed by rst_n falling 0 to 40 ns after the edge at which it
    completes. A read once the reset has ended may return the new target or the value before it,
    which the resend after the previous reset left as zero with bit 16 set."""
    start = edge
    rise = sc.reset("clk", edge)
    begin = edge
    first = sc.first_sample_after(rise)

    # Every reload lands with the rows idle. A row that saw a word first would load its
    # generators at a cycle that depends on the landing, and burst errors take their values
    # from the generators.
    reload = sc.reload(first, first + 150, note="reload before the steps")
    traffic = first + 140

    for step in range(RESET_STEPS):
        values = {INJECT_BURST: burst(13 * step % 500, 20 + step), INJECT_CAP: 4 + step % 9}
        if step == 0:
            values.update({INJECT_CONTROL: control(2), INNER_CONTROL: inner(0)})
        sc.settings(traffic + 10, values)

        # full rate, with the input held off while the transfer lands
        pause = sc.traffic(traffic, 150, 1.0)
        apply = pause + 399
        sc.checks.append(("handshake idle", apply))
        number, _ = sc.apply(apply, low=8, high=133, rule="locked", note=f"apply, rst_n {step} ns after completion")
        sc.read(apply + 20, APPLY_CODEWORD, lambda result, reload=reload: result.transfers[reload].codeword_value,
                note="value before the transfer")
        sc.checks.append(("completed by", reload, apply + 20))
        sc.traffic(pause + 140, 500, 1.0)

        done = completion_edge(sc, begin, number)
        sc.checks.append(("completes at", number, done))
        fall = edge_time(done) + STEP_PS * step + STEP_MARGIN_PS
        fall_edge = (fall - DRIVE_PS) // PERIOD_PS + 1
        sc.beats = {key: value for key, value in sc.beats.items() if key <= fall_edge}
        rise = sc.reset("clk", fall_edge, delay=fall - drive_time(fall_edge))
        begin = edges_upto(fall) + 1
        first = sc.first_sample_after(rise)

        # read once the clk domain is out of reset, long before the resend can complete
        sc.read(first, APPLY_CODEWORD, lambda result, number=number: result.transfers[number].codeword_value,
                flags=FLAG_EITHER, critical=True, note=f"rst_n {step} ns after completion")
        read = sc.accesses[-1]
        read.alternate = lambda result, reload=reload: result.transfers[reload].codeword_value
        read.race = (done, 0, 0)
        reload = sc.reload(first, first + 150, note="reload after reset")
        sc.checks.append(("read before completion", reload, read))
        traffic = first + 140

    edge = sc.traffic(traffic, 300, 1.0)
    sc.read_apply_codeword(traffic + 600, reload)
    drained = edge + 450
    sc.case("rst_n_after_transfer_completes", start, drained)
    return drained + 100


def episodes(sc, edge, kinds, count, spacing=32):
    """Resets of the given kinds in each reg_clk cycle of an apply and of a snapshot transfer,
    with sparse clean traffic and no markers, so that no outcome depends on a landing cycle."""
    clears_registers = "reg" in kinds
    sc.sparse(edge, edge + 650, spacing)
    edge += 650
    for transfer in ("apply", "snapshot"):
        for cycle in range(count):
            begin = edge
            mode = 3 if kinds == ("reg",) else 2
            values = {INJECT_CONTROL: control(mode, cycle), INJECT_BURST: burst(3 * cycle, 40 + cycle),
                      INJECT_CAP: 3 + cycle, SEED: sc.rng.getrandbits(32), INNER_CONTROL: 0}
            sc.settings(edge, values)
            start = max(edge + 6 * 22 + 5, edges_upto(slot_time(sc.port_free_cycle)) + 2)
            flags = FLAG_ABORTABLE if clears_registers else 0
            if transfer == "apply":
                sc.checks.append(("handshake idle", start))
                issue = sc.write(start, APPLY, 0, flags=flags, critical=True, note=f"apply, reset in cycle {cycle}")
                if not clears_registers:
                    sc.applied = dict(sc.registers)
            else:
                issue = sc.snapshot(start, flags=flags, critical=True, note=f"snapshot, reset in cycle {cycle}")
            reset_edge = drive_edge_near(reg_edge_time(issue + cycle) + 5000)
            rise = 0
            for kind in kinds:
                rise = sc.reset(kind, reset_edge)
            sc.port_free_cycle = max(sc.port_free_cycle, first_slot_after(rise) + 3)
            holes = []
            if "clk" in kinds:
                first = sc.first_sample_after(rise)
                holes.append((reset_edge - 2, first + 152))

                # Beats on every edge around the release pin down the first sampling edge. They
                # meet row 3 inside the reload window, which only moves its generators while
                # unlocked, so the last reload, whose generators later traffic uses, goes without.
                if transfer == "apply" or cycle < count - 1:
                    for beat_edge in range(first - 4, first + 2):
                        sc.put(beat_edge, *sc.transmitter.beat("clean"))
                    sc.reload(first, first + 150, rule="free", note="reload after reset")
                else:
                    sc.reload(first, first + 150, rule="unlocked", note="reload after reset")
            else:
                release = edges_upto(rise) + 1
                sc.reload(release, release + 250, rule="free", note="reload after reg reset")
            reload = len(sc.transfers) - 1

            after = edges_upto(slot_time(first_slot_after(rise))) + 1
            sc.read(after, 0x00, ID_VALUE, exact=False, note="first cycle after reset")
            sc.read(after, BIST_STATUS, 0, note="clk side after reset")
            sc.read(after + 30, INJECT_CONTROL, sc.registers[INJECT_CONTROL], exact=False)
            check = after + 740
            sc.read(check, STATUS, 0, mask=0x7)
            sc.read_apply_codeword(check, reload)
            sc.snapshot(check + 25)
            sc.read_counters(check + 60, check + 25, quiet=(20, 300))
            edge = check + 260
            sc.sparse(begin, edge, spacing, avoid=holes)
    return edge + 250


def reset_clk():
    sc = Scenario("reset_clk", 505)
    values = {INJECT_CONTROL: control(1, 200), INJECT_CAP: 40, SEED: sc.rng.getrandbits(32),
              INNER_CONTROL: inner(1, 50, 2)}
    edge = startup(sc, values)
    edge = sc.traffic(edge, 650, LANE)

    # shadow writes with no apply; the reload after the reset must not take them
    sc.write(edge - 300, INJECT_CONTROL, control(2, 0), note="shadow only")
    sc.write(edge - 260, SEED, 0x0BADCAFE, note="shadow only")

    # reset in traffic with a snapshot first seen by the design in the reset
    fall = edge_with_reg_phase(edge - 30, 5000)
    rise = sc.reset("clk", fall)
    issue = first_slot_after(drive_time(fall) + 24000)
    sc.snapshot(edges_upto(slot_time(issue)) - 1, flags=FLAG_HOLD, critical=True, note="snapshot in reset")
    first = sc.first_sample_after(rise)
    sc.reload(first, first + 220, note="reload after reset")
    sc.read_counters(first + 60, first + 100, quiet=(90, 200))
    sc.read(first + 150, INJECT_CONTROL, control(2, 0), note="shadow kept through the clk reset")
    sc.beats = {key: value for key, value in sc.beats.items() if key < fall + 10}
    edge = sc.traffic(first + 320, 550, LANE)

    # second reset: a status read in the reset, then clk-side and reg-side reads in its first cycle after
    fall = edge_with_reg_phase(edge - 30, 5000)
    rise = sc.reset("clk", fall)
    issue = first_slot_after(drive_time(fall) + 24000)
    sc.read(edges_upto(slot_time(issue)) - 1, STATUS, 0x4, mask=0x4, critical=True, note="status in reset")
    after = edges_upto(slot_time(issue + 2)) - 1
    sc.read(after, BIST_STATUS, 0, critical=True, note="first cycle after reset")
    sc.read(after, 0x00, ID_VALUE)
    first = sc.first_sample_after(rise)
    sc.reload(first, first + 220, note="reload after reset")
    sc.beats = {key: value for key, value in sc.beats.items() if key < fall + 10}

    sc.transmitter.markers = False
    edge = episodes(sc, first + 300, ("clk",), 11)
    sc.transmitter.markers = True
    edge = sc.traffic(edge, 350, LANE)
    values = {INJECT_CONTROL: control(1, 150), INJECT_CAP: 0x3FF, SEED: sc.rng.getrandbits(32),
              INNER_CONTROL: inner(1, 70, 1)}
    edge = final_apply_and_drain(sc, edge, values, 450)
    sc.end = clear_after_clk_reset(sc, edge)
    return sc


def reset_reg():
    sc = Scenario("reset_reg", 606)
    values = {INJECT_CONTROL: control(1, 180), INJECT_CAP: 0x3FF, SEED: sc.rng.getrandbits(32),
              INNER_CONTROL: inner(1, 90, 3)}
    edge = startup(sc, values)
    edge = sc.traffic(edge, 450, LANE)

    # reg_clk reset alone in traffic; its reload of the defaults lands while row 0 sees no word
    pause = edge + 1
    fall = edge_with_reg_phase(pause + 358, 5000)
    rise = sc.reset("reg", fall)
    release = edges_upto(rise) + 1
    reload = sc.reload(release, release + 130, rule="locked", note="defaults after reg reset")
    assert pause + 396 < release and release + 130 < pause + 396 + 280
    after = edges_upto(slot_time(first_slot_after(rise))) - 1
    sc.read(after, INJECT_CONTROL, 0, exact=False, critical=True, note="first cycle after reg reset")
    sc.read(after, 0x00, ID_VALUE)
    for address, value in REGISTER_DEFAULT.items():
        sc.read(after, address, value)
    edge = sc.traffic(pause + 280, 700, LANE)
    sc.read_apply_codeword(edge - 100, reload)
    sc.read(edge - 100, STATUS, 0x2, mask=0x7)

    # the stream loses its markers, drops the lock, then sees resets in every cycle of a transfer
    sc.transmitter.markers = False
    edge = sc.sparse(edge, edge + 600, 24)
    edge = episodes(sc, edge, ("reg",), 11)
    sc.transmitter.markers = True
    edge = sc.traffic(edge, 350, LANE)
    values = {INJECT_CONTROL: control(1, 140), INJECT_CAP: 9, SEED: sc.rng.getrandbits(32),
              INNER_CONTROL: inner(1, 30, 2)}
    edge = final_apply_and_drain(sc, edge, values, 450)
    sc.end = clear_after_reg_reset(sc, edge)
    return sc


def reset_both():
    sc = Scenario("reset_both", 707)
    values = {INJECT_CONTROL: control(1, 220), INJECT_CAP: 25, SEED: sc.rng.getrandbits(32),
              INNER_CONTROL: inner(1, 120, 4)}
    edge = startup(sc, values)
    edge = sc.traffic(edge, 400, LANE)
    values = {INJECT_CONTROL: control(2), INJECT_BURST: burst(50, 300), INJECT_CAP: 100}
    number, edge = locked_apply(sc, edge, values, note="burst before resets")
    edge = sc.traffic(edge, 500, LANE)
    sc.write(edge - 100, SEED, sc.rng.getrandbits(32))
    sc.write(edge - 100, INJECT_CAP, 11)

    # both resets in traffic from this state, with accesses in the first cycle after
    fall = edge - 40
    sc.reset("clk", fall)
    rise = sc.reset("reg", fall)
    sc.beats = {key: value for key, value in sc.beats.items() if key < fall + 10}
    first = sc.first_sample_after(rise)
    sc.reload(first, first + 150, rule="unlocked", note="reload after both resets")
    after = edges_upto(slot_time(first_slot_after(rise))) - 1
    sc.read(after, 0x00, ID_VALUE, exact=False, note="first cycle after both resets")
    sc.read(after, SEED, 0)
    sc.read(after, INJECT_CAP, 0x3FF)
    sc.snapshot(after + 60)
    sc.read_counters(after + 100, after + 60, quiet=(60, 200))

    # then both resets in every reg_clk cycle of an apply and of a snapshot transfer
    sc.transmitter.markers = False
    edge = episodes(sc, first + 260, ("clk", "reg"), 11)
    sc.transmitter.markers = True
    edge = sc.traffic(edge, 350, LANE)
    values = {INJECT_CONTROL: control(1, 100), INJECT_CAP: 0x3FF, SEED: sc.rng.getrandbits(32),
              INNER_CONTROL: inner(1, 200, 1)}
    edge = final_apply_and_drain(sc, edge, values, 450)
    sc.end = clear_after_both_resets(sc, edge)
    return sc


# counter clear (revision 1.1)

def edge_for_cycle(cycle):
    """An edge from which an access is issued in reg_clk cycle cycle."""
    return edges_upto(slot_time(cycle)) - 1


def fall_between(cycle, low, high):
    """Edge whose drive time, where rst_n falls, lies low to high ps after reg_clk edge cycle and
    clear of every reg_clk edge and request slot, or None."""
    edge = edges_upto(reg_edge_time(cycle) + low) + 1
    while drive_time(edge) <= reg_edge_time(cycle) + high:
        phase = (drive_time(edge) - REG_PHASE_PS) % REG_PERIOD_PS
        if drive_time(edge) >= reg_edge_time(cycle) + low and min(
                phase, REG_PERIOD_PS - phase, abs(phase - SLOT_PS)) >= 100:
            return edge
        edge += 1
    return None


def settled_snapshot(sc, edge, beats=16):
    """Soft beats without markers move the corrected and uncorrectable counts, and a SNAPSHOT
    takes them once they stand still. Returns the edge of the copy."""
    edge = sc.traffic(edge, beats, 1.0, "soft")
    copy = edge + 60
    sc.snapshot(copy, note="snapshot of settled counts")
    return copy


def quiet_reload(sc, rise):
    """Reload after a clk reset, with injection and the inner mask off, and reads of the cleared
    counters while the counts since the reset stay zero. Returns the next free edge."""
    first = sc.first_sample_after(rise)
    sc.reload(first, first + 150, rule="free", note="reload after reset")
    sc.port_free_cycle = max(sc.port_free_cycle, first_slot_after(rise) + 3)
    sc.read_counters(first + 40, first + 30, quiet=(25, 200))
    return first + 300


def read_race(sc, edge, low, high, behind_snapshot=False):
    """A CORRECTED read, alone or right behind a SNAPSHOT, with rst_n falling low to high ps after
    the reg_clk edge of its issue (of the SNAPSHOT's issue when behind one)."""
    copy = settled_snapshot(sc, edge)
    cycle = sc.port_free_cycle + 1
    while fall_between(cycle, low, high) is None:
        cycle += 1
    start = edge_for_cycle(cycle)
    if behind_snapshot:
        sc.snapshot(start, critical=True, note="snapshot ahead of a read")
        sc.race_read(start, CORRECTED, copy, critical=False)
    else:
        sc.race_read(start, CORRECTED, copy)
    fall = fall_between(cycle, low, high)
    rise = sc.reset("clk", fall)
    sc.race(drive_time(fall), rise, 2 if behind_snapshot else 1)
    return quiet_reload(sc, rise)


def snapshot_race(sc, edge, low, high):
    """A SNAPSHOT write with rst_n falling low to high ps after the reg_clk edge of its issue."""
    settled_snapshot(sc, edge)
    cycle = sc.port_free_cycle + 1
    while fall_between(cycle, low, high) is None:
        cycle += 1
    sc.snapshot(edge_for_cycle(cycle), critical=True, note="snapshot meets rst_n")
    fall = fall_between(cycle, low, high)
    rise = sc.reset("clk", fall)
    sc.race(drive_time(fall), rise)
    return quiet_reload(sc, rise)


def first_cycle_reads(sc, edge, identifier_first):
    """Reads issued in the first reg_clk cycle after rst_n rises, with a nonzero snapshot held."""
    copy = settled_snapshot(sc, edge)
    sc.read_counters(copy + 40, copy, quiet=(40, 300))
    fall = edge_for_cycle(sc.port_free_cycle + 2)
    rise = sc.reset("clk", fall)
    start = edge_for_cycle(first_slot_after(rise))
    if identifier_first:
        sc.read(start, 0x00, ID_VALUE, critical=True, note="ID in the first cycle after rst_n")
        sc.race_read(start, CORRECTED, copy, critical=False)
        sc.race(drive_time(fall), rise)
    else:
        sc.race_read(start, CORRECTED, copy)
        sc.race(drive_time(fall), rise)
        sc.read(start, 0x00, ID_VALUE)
    return quiet_reload(sc, rise)


def without_markers(sc, edge):
    """Clean full-rate beats without markers end the lock, and the lines drain."""
    sc.transmitter.markers = False
    edge = sc.traffic(edge, 200, 1.0, "clean")
    return edge + 600


def clk_reset_in_traffic(sc, edge):
    """rst_n alone in counting traffic: the counters read zero until the next SNAPSHOT, which
    then gives the counts since the reset."""
    start = edge
    edge = sc.traffic(edge, 800, LANE)

    # a missing row 2 marker gives a framing error ahead of the snapshot
    missing = max(beat for beat, value in sc.beats.items() if value[0] & 4 and beat < edge - 700)
    marker, hard, rel = sc.beats[missing]
    sc.beats[missing] = (marker & ~4, hard, rel)
    sc.counters_while_counting(edge - 500)
    fall = edge_with_reg_phase(edge - 30, 5000)
    rise = sc.reset("clk", fall)
    sc.beats = {key: value for key, value in sc.beats.items() if key < fall + 10}
    first = sc.first_sample_after(rise)
    sc.reload(first, first + 220, note="reload after reset")
    in_reset = edge_for_cycle(first_slot_after(drive_time(fall) + 24000))
    sc.read(in_reset, CORRECTED, 0, flags=FLAG_HOLD, critical=True, note="counter read in rst_n")
    sc.read_counters(first + 100)
    edge = sc.traffic(first + 320, 700, LANE)
    sc.read_counters(edge - 350)
    sc.counters_while_counting(edge - 150)
    drained = edge + 450
    sc.idle_snapshot(drained)
    sc.case("rst_n_mid_traffic", start, drained + 250)
    return drained + 600


def clear_after_clk_reset(sc, edge):
    edge = clk_reset_in_traffic(sc, edge + 200)

    # injection and the inner mask off, so that the reloads below change no output
    values = {INJECT_CONTROL: control(0), INNER_CONTROL: inner(0)}
    number, edge = locked_apply(sc, edge, values, note="injection off")
    edge = sc.traffic(edge, 450, LANE)
    sc.read_apply_codeword(edge + 150, number)
    edge = without_markers(sc, edge + 200)

    start = edge
    for low, high in ((4000, 6000), (-6000, -4000), (-16000, -14000), (-26000, -24000)):
        edge = read_race(sc, edge, low, high)
    for low, high in ((34000, 36000), (44000, 46000), (54000, 56000)):
        edge = read_race(sc, edge, low, high, behind_snapshot=True)
    sc.case("read_in_flight_at_rst_n", start, edge - 1)

    start = edge
    for low, high in ((-6000, -4000), (4000, 6000), (11000, 12500), (14000, 16000), (19100, 19800),
                      (20300, 21000), (24000, 26000), (34000, 36000)):
        edge = snapshot_race(sc, edge, low, high)
    sc.case("snapshot_in_flight_at_rst_n", start, edge - 1)

    start = edge
    edge = first_cycle_reads(sc, edge, identifier_first=False)
    edge = first_cycle_reads(sc, edge, identifier_first=True)
    copy = settled_snapshot(sc, edge)
    sc.read_counters(copy + 40, copy, quiet=(40, 300))
    edge = copy + 400
    sc.case("read_first_cycle_after_rst_n", start, edge)
    return edge + 100


def reg_reset_in_traffic(sc, edge):
    """reg_rst_n alone in counting traffic leaves the held copy as it is, the first read after
    the reset returns it, and the next SNAPSHOT gives the counts since the last clk reset."""
    start = edge
    edge = sc.traffic(edge, 450, LANE)
    sc.counters_while_counting(edge - 420)

    # the reload of the defaults lands while row 0 sees no word
    pause = edge + 1
    fall = edge_with_reg_phase(pause + 358, 5000)
    rise = sc.reset("reg", fall)
    release = edges_upto(rise) + 1
    sc.reload(release, release + 130, rule="locked", note="defaults after reg reset")
    assert pause + 396 < release and release + 130 < pause + 396 + 280
    sc.held_range_reads(edges_upto(slot_time(first_slot_after(rise))) - 1, critical=True,
                        note="first cycle after reg reset")
    edge = sc.traffic(pause + 280, 700, LANE)
    sc.held_range_reads(edge - 500)
    sc.counters_while_counting(edge - 250)
    drained = edge + 450
    sc.idle_snapshot(drained)
    sc.case("reg_rst_n_mid_traffic", start, drained + 250)
    return drained + 600


def reg_reset_after_snapshot(sc, edge, clk_reset):
    """A read in the first cycle after reg_rst_n ends returns the held copy, or zero when rst_n
    came after that copy."""
    copy = settled_snapshot(sc, edge)
    sc.read_counters(copy + 40, copy, quiet=(40, 300))
    fall = edge_for_cycle(sc.port_free_cycle + 2)
    if clk_reset:
        rise = sc.reset("clk", fall)
        first = sc.first_sample_after(rise)
        sc.reload(first, first + 150, rule="free", note="reload after reset")

        # clean beats let the reload reach every row before the reg reset sends the defaults
        sc.sparse(first + 160, first + 200, 8)
        fall = first + 620
    rise = sc.reset("reg", fall)
    release = edges_upto(rise) + 1
    sc.reload(release, release + 250, rule="free", note="defaults after reg reset")
    start = edges_upto(slot_time(first_slot_after(rise))) - 1
    if clk_reset:
        sc.read_counters(start, critical=True)
    else:
        sc.read_counters(start, copy, quiet=(40, 300), critical=True)
    sc.port_free_cycle += 5
    edge = start + 300
    copy = settled_snapshot(sc, edge)
    sc.read_counters(copy + 40, copy, quiet=(40, 300))
    return copy + 400


def snapshot_cut(sc, edge, cycle, clear_set):
    """A SNAPSHOT with reg_rst_n falling 5 ns into reg_clk cycle cycle of the write, counted from
    the cycle of its issue, so that its request has risen from cycle 1 on. The soft beats ahead
    of it move the counts past the last copy. With clear_set an rst_n comes first, else a
    SNAPSHOT. Clean beats after each reload let it reach every row before the next reset."""
    if clear_set:
        rise = sc.reset("clk", edge_for_cycle(sc.port_free_cycle + 2))
        first = sc.first_sample_after(rise)
        quiet_reload(sc, rise)
        sc.sparse(first + 160, first + 200, 8)
        edge = first + 620
        last = None
    else:
        last = settled_snapshot(sc, edge)
        sc.read_counters(last + 40, last, quiet=(40, 300))
        edge = last + 300
    edge = sc.traffic(edge, 16, 1.0, "soft")

    issue = max(first_slot_after(edge_time(edge + 60)), sc.port_free_cycle)
    start = edge_for_cycle(issue)
    sc.snapshot(start, flags=FLAG_ABORTABLE, critical=True, note=f"snapshot, reg reset in cycle {cycle}")
    sc.checks.append(("counters idle", start, (40, 100)))
    if last is not None:
        sc.checks.append(("counts differ", last, start))
    rise = sc.reset("reg", drive_edge_near(reg_edge_time(issue + cycle) + 5000))
    release = edges_upto(rise) + 1
    sc.reload(release, release + 250, rule="free", note="defaults after reg reset")
    sc.port_free_cycle = max(sc.port_free_cycle, first_slot_after(rise) + 3)
    sc.counters_after_cut(edge_for_cycle(sc.port_free_cycle))
    sc.sparse(release + 260, release + 300, 8)
    return release + 720


def clear_after_reg_reset(sc, edge):
    edge = reg_reset_in_traffic(sc, edge + 200)
    edge = without_markers(sc, edge)
    start = edge
    edge = reg_reset_after_snapshot(sc, edge, clk_reset=False)
    edge = reg_reset_after_snapshot(sc, edge, clk_reset=True)
    sc.case("read_first_cycle_after_reg_rst_n", start, edge)

    start = edge
    for clear_set in (True, False):
        for cycle in range(4):
            edge = snapshot_cut(sc, edge, cycle, clear_set)
    sc.case("snapshot_in_flight_at_reg_rst_n", start, edge)
    return edge + 100


def identifier(sc, edge):
    """ID in every state of the clk domain."""
    start = edge
    sc.read(edge, 0x00, ID_VALUE, note="ID")
    fall = edge_for_cycle(sc.port_free_cycle + 2)
    rise = sc.reset("clk", fall)
    first = sc.first_sample_after(rise)
    sc.reload(first, first + 150, rule="free", note="reload after reset")
    sc.read(edge_for_cycle(first_slot_after(drive_time(fall) + 14000)), 0x00, ID_VALUE, critical=True,
            note="ID in rst_n")
    sc.read(edge_for_cycle(first_slot_after(rise)), 0x00, ID_VALUE, critical=True,
            note="ID in the first cycle after rst_n")
    sc.read(first + 100, STATUS, 0, mask=0x4)
    sc.read(first + 100, 0x00, ID_VALUE)
    sc.case("id", start, first + 200)
    return first + 300


def clear_after_both_resets(sc, edge):
    """Both resets together in counting traffic: the counters read zero once both have ended,
    until the first SNAPSHOT."""
    edge = identifier(sc, edge + 200)
    start = edge
    edge = sc.traffic(edge, 600, LANE)
    sc.counters_while_counting(edge - 450)
    fall = edge - 40
    sc.reset("clk", fall)
    rise = sc.reset("reg", fall)
    sc.beats = {key: value for key, value in sc.beats.items() if key < fall + 10}
    first = sc.first_sample_after(rise)
    sc.reload(first, first + 150, rule="unlocked", note="reload after both resets")
    after = edges_upto(slot_time(first_slot_after(rise))) - 1
    sc.read_counters(after, critical=True)
    sc.read(after + 8, 0x00, ID_VALUE)
    edge = sc.traffic(first + 320, 600, LANE)
    sc.read_counters(edge - 350)
    sc.counters_while_counting(edge - 150)
    drained = edge + 450
    sc.idle_snapshot(drained)
    sc.case("both_resets", start, drained + 250)
    return drained + 400


def bist():
    sc = Scenario("bist", 808)
    values = {INJECT_CONTROL: control(1, 100), SEED: sc.rng.getrandbits(32),
              INNER_CONTROL: inner(1, 80, 3)}
    edge = startup(sc, values)
    start = edge + 760
    # no word at an injector point within one edge of the BIST start, none in the decoder
    avoid = set(range(start - 12, start))
    for offset in model.ROW_OFFSET:
        avoid.update(range(start - offset - 1, start - offset + 2))
    # the beat due out at the BIST start edge must be dropped there, the one before must leave
    edge = sc.traffic(edge, 250, LANE, avoid=avoid)
    assert edge < start - 400
    edge = sc.traffic(start - 399, 2, 1.0)
    edge = sc.traffic(edge, 300, LANE, avoid=avoid)
    assert edge < start - 12
    edge = sc.traffic(start - 12 - 10, 10, 1.0)
    edge = sc.traffic(start, 20, 1.0)
    sc.set_bist(start, 1)
    stop = start + 1700
    sc.read(start + 1480, BIST_STATUS, 0x10000, note="bist done")
    sc.read(start + 1480, STATUS, 0x0, mask=0x5)
    sc.set_bist(stop, 0)
    edge = sc.traffic(stop - 3, 800, LANE)
    drained = edge + 450
    sc.read(drained - 100, BIST_STATUS, 0, mask=0x20FFF)
    sc.idle_snapshot(drained)
    sc.end = test_mode_stretch(sc, drained + 500)
    return sc


def test_mode_stretch(sc, edge):
    """Full-rate traffic with test_mode high for 200 cycles in its middle. The stream carries
    no markers, so the rows stay unlocked while the macros return their older words."""
    sc.transmitter.markers = False
    high = edge + 700
    edge = sc.traffic(edge, 1700, 1.0)
    sc.set_test(high, 1)
    sc.read(high + 60, 0x00, ID_VALUE, note="register port in test_mode")
    sc.set_test(high + 200, 0)
    drained = edge + 450
    sc.idle_snapshot(drained)
    return drained + 400


# the run passes +stuck_macro with this index (3 x row + column) to the macro models
STUCK_MACRO = 5


def bist_status():
    sc = Scenario("bist_status", 1212)
    edge = startup(sc, {})
    status = 1 << 17 | 1 << 16 | 1 << STUCK_MACRO
    start = edge + 450

    # Reads follow each other as fast as the port acknowledges them, and each BIST run moves
    # the fall of bist_en by about one reg_clk cycle, so that over the runs some read meets
    # done still high after the fall.
    for step in range(6):
        sc.set_bist(start, 1)
        sc.read(start + 1450, BIST_STATUS, status, note="done with a stuck bit")
        first = start + 1520
        for _ in range(8):
            sc.read(first, BIST_STATUS, status, flags=FLAG_DONE_OR_ZERO, note="status around the fall")
        fall = first + 60 + 11 * step
        sc.set_bist(fall, 0)
        sc.read(fall + 250, BIST_STATUS, 0, note="status after done clears")
        start = fall + 320
    sc.end = status_across_reset(sc, start)
    return sc


BIST_DONE_LIMIT = 1400
STATUS_LAG_EDGES = edges_upto(4 * REG_PERIOD_PS) + 1
RESET_EDGES = edges_upto(RESET_PS) + 1
STATUS_READS = 80


def status_across_reset(sc, start):
    """BIST runs with rst_n falling 0 to 40 ns after bist_done rises and bist_en held high. The
    bench times each fall from the rise of bist_done. Reads follow each other from well before
    done until after the reset, and each shows the stuck macro with done and fail, or zero."""
    first = start
    status = 1 << 17 | 1 << 16 | 1 << STUCK_MACRO
    for step in range(RESET_STEPS):
        sc.set_bist(start, 1)
        sc.reset_after_done(start, STEP_PS * step + STEP_MARGIN_PS)
        for _ in range(STATUS_READS):
            sc.read(start + 300, BIST_STATUS, status, flags=FLAG_DONE_OR_ZERO | FLAG_NEAR_RESET,
                    note="status across rst_n")

        # latest edge at which the restarted run can be shown done
        shown = start + 2 * BIST_DONE_LIMIT + 2 * RESET_EDGES + STATUS_LAG_EDGES
        sc.read(shown, BIST_STATUS, status, note="done after the restart")
        fall = shown + 60
        sc.set_bist(fall, 0)
        sc.read(fall + 250, BIST_STATUS, 0, note="status after done clears")
        start = fall + 320
    sc.case("rst_n_after_bist_done", first, start)
    return start + 100


def markers():
    sc = Scenario("markers", 909)
    values = {INJECT_CONTROL: control(2), INJECT_BURST: burst(10, 12), SEED: sc.rng.getrandbits(32)}
    edge = startup(sc, values)
    base = edge
    edge = sc.traffic(edge, 2100, 1.0)

    def with_marker(edge, bits, mask=7):
        marker, hard, rel = sc.beats[edge]
        sc.beats[edge] = ((marker & ~mask) | bits, hard, rel)

    def marked(start, row):
        while not sc.beats[start][0] >> row & 1:
            start += 1
        return start

    sc.read(base + 500, STATUS, 0x2, mask=0x2, note="locked")

    # a missing row 0 marker unlocks, the next marker locks again
    missing = marked(base + 300, 0)
    with_marker(missing, 0, 1)

    # a row 1 marker at a wrong distance moves the phase
    wrong = marked(base + 520, 1) + 7
    with_marker(wrong, 2, 2)

    # rows 1 and 2 disagree in one cycle: two errors, row 1 wins
    both = base + 800
    with_marker(both, 2, 2)
    with_marker(both + 128, 4, 4)

    # a right row 0 marker and a wrong row 2 marker in one cycle
    right = marked(base + 1050, 0)
    with_marker(right + 256, 4, 4)

    # unlocked, then rows 0 and 2 bring different phases in one cycle
    missing = marked(base + 1650, 0)
    fresh = missing + 20
    for edge_in in range(missing - 300, missing + 300):
        with_marker(edge_in, 0)
    with_marker(fresh, 1, 1)
    with_marker(fresh + 256, 4, 4)
    snapshot = edge + 450
    sc.idle_snapshot(snapshot)
    edge = snapshot + 600

    # row 2 moves the phase while row 3 trails it by one or two beats, so that row 3's next word
    # is the first of a codeword
    for lag in (1, 2):
        edge = row2_relock(sc, edge, lag)

    # locks by each row while the rows are apart, each checked by a locked apply
    for number, row in enumerate((1, 2, 0)):
        edge = durable_relock(sc, edge, row, 150 + 40 * number)
        values = dict(RELOCK_SETTINGS[number])
        values[SEED] = sc.rng.getrandbits(32)
        apply, edge = locked_apply(sc, edge, values, note=f"apply after a lock by row {row}")
        edge = sc.traffic(edge, 420, LANE)
        sc.read_apply_codeword(edge + 150, apply)

    # the counters still read the first snapshot, taken before these framing errors
    sc.read_counters(edge + 200, snapshot)
    drained = edge + 450
    sc.idle_snapshot(drained)
    sc.end = drained + 400
    return sc


RELOCK_SETTINGS = ({INJECT_BURST: burst(300, 40), INJECT_CAP: 25},
                   {INJECT_BURST: burst(10, 12), INJECT_CAP: 7},
                   {INJECT_BURST: burst(200, 30), INJECT_CAP: 9})


def row2_relock(sc, edge, lag):
    """A row 2 marker at a wrong distance, with exactly lag idle cycles among the 128 after its
    beat, so that row 3 trails row 2 by lag beats when the marker moves the phase."""
    edge = sc.traffic(edge, 20, LANE)
    while True:
        marker, hard, rel = sc.transmitter.beat("soft")
        if not marker:
            break
        sc.put(edge, marker, hard, rel)
        edge += 1
    sc.put(edge, marker | 4, hard, rel)
    for offset in sorted(sc.rng.sample(range(1, 129), 128 - lag)):
        sc.put(edge + offset, *sc.transmitter.beat("soft"))
    return sc.traffic(edge + 129, 40, LANE)


def durable_relock(sc, edge, row, pause):
    """Unlocks by a missing marker and locks again by the next marker of row, with the phase
    unchanged, just before an input pause that leaves the rows apart."""
    edge = sc.traffic(edge, 200, LANE)
    lock_beat = max(beat for beat, value in sc.beats.items() if value[0] >> row & 1 and beat < edge - 20)
    arrival = lock_beat + model.ROW_OFFSET[row]
    missing = max((beat + model.ROW_OFFSET[other], beat, other) for beat, value in sc.beats.items()
                  for other in range(3) if other != row and value[0] >> other & 1
                  and beat + model.ROW_OFFSET[other] < arrival)
    marker, hard, rel = sc.beats[missing[1]]
    sc.beats[missing[1]] = (marker & ~(1 << missing[2]), hard, rel)
    return sc.traffic(edge + pause, 300, LANE)


def seed_zero():
    sc = Scenario("seed_zero", 1010)
    values = {INJECT_CONTROL: control(1, 128), SEED: 0, INNER_CONTROL: inner(1, 200, 3)}
    edge = startup(sc, values)
    edge = sc.traffic(edge, 450, LANE)
    values = {INJECT_CONTROL: control(1, 0), SEED: model.generator_constant(0)}
    first, edge = locked_apply(sc, edge, values, note="seed that zeroes generator 0")
    edge = sc.traffic(edge, 650, LANE)
    sc.read_apply_codeword(edge - 50, first)
    values = {INJECT_CONTROL: control(1, 255), SEED: model.generator_constant(17),
              INNER_CONTROL: inner(1, 255, 4)}
    second, edge = locked_apply(sc, edge, values, note="seed that zeroes generator 17")
    edge = sc.traffic(edge, 650, LANE)
    sc.read_apply_codeword(edge - 50, second)
    drained = edge + 450
    sc.idle_snapshot(drained)
    sc.end = drained + 400
    return sc


def decoder_words(rng):
    words = []

    def codeword():
        return model.encode(rng.getrandbits(120))

    def levels(low, high):
        return [rng.randrange(low, high + 1) for _ in range(128)]

    for level in range(8):
        words.append((codeword(), [level] * 128))
    for level in (0, 3, 7):
        for errors in (1, 2, 3):
            word = codeword()
            for position in rng.sample(range(128), errors):
                word ^= 1 << position
            words.append((word, [level] * 128))
    for position in list(range(118, 128)) + [0, 1, 59, 60]:
        rel = levels(2, 7)
        rel[position] = rng.randrange(0, 2)
        words.append((codeword() ^ 1 << position, rel))
    for k in range(4):
        for trial in range(6):
            rel = levels(5, 7)
            least = rng.sample(range(128), 4)
            for rank, position in enumerate(least):
                rel[position] = rank // 2 if trial % 2 else 1
            other = rng.choice([p for p in range(128) if p not in least])
            rel[other] = 4
            order = sorted(range(128), key=lambda i: (rel[i], i))
            words.append((codeword() ^ 1 << order[k] ^ 1 << other, rel))
    for trial in range(40):
        rel = levels(3, 7)
        tied = rng.sample(range(128), 6)
        for position in tied:
            rel[position] = 1
        word = codeword()
        for position in rng.sample(tied, rng.randrange(1, 4)):
            word ^= 1 << position
        words.append((word, rel))
    for trial in range(40):
        word = codeword()
        for position in rng.sample(range(128), rng.randrange(4, 12)):
            word ^= 1 << position
        words.append((word, levels(0, 7)))
    for trial in range(60):
        words.append((rng.getrandbits(128), levels(0, 7)))
    for trial in range(60):
        rel = levels(0, 7)
        word = codeword()
        for position in sorted(range(128), key=lambda i: (rel[i], i))[:rng.randrange(0, 6)]:
            word ^= 1 << position
        words.append((word, rel))
    rng.shuffle(words)
    return words


def decoder():
    sc = Scenario("decoder", 1111)
    edge = startup(sc, {})
    words = decoder_words(sc.rng)
    words += decoder_words(sc.rng)

    # words whose message changes with any one ranking or compare fault, chosen for each codeword
    search = random.Random(1112)
    first_codeword, _ = decoder_search.select(search, 3000, 3)
    second_codeword, _ = decoder_search.select(search, 3000, 3)
    for index in range(max(len(first_codeword), len(second_codeword))):
        words.append(first_codeword[index % len(first_codeword)])
        words.append(second_codeword[index % len(second_codeword)])

    for index in range(0, len(words) - 1, 2):
        (hard0, rel0), (hard1, rel1) = words[index], words[index + 1]
        marker = sc.transmitter.beat("clean")[0]
        sc.put(edge, marker, hard0 | hard1 << 128, pack_reliabilities(rel0) | pack_reliabilities(rel1) << 384)
        edge += 1 if index % 7 else 3
    drained = edge + 450
    sc.idle_snapshot(drained)
    edge = sc.register_checks(drained + 200)
    sc.end = edge + 100
    return sc


RUNS = [
    ("workload", workload),
    ("lane", lane),
    ("burst_cap", burst_cap),
    ("apply", apply_run),
    ("reset_clk", reset_clk),
    ("reset_reg", reset_reg),
    ("reset_both", reset_both),
    ("bist", bist),
    ("bist_status", bist_status),
    ("markers", markers),
    ("seed_zero", seed_zero),
    ("decoder", decoder),
]
