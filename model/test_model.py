# Reference model unit tests

import pathlib
import re

from bpu_model import (CONDITIONAL, JUMP, Bpu, BtbEntry, base_position, base_row, btb_bank, btb_row, btb_tag, fold,
                       footprint, pc_of, shift_history, tagged_entry, tagged_row, tagged_tag, younger)

BLOCK = 0x20005
TARGET = pc_of(0x20040, 2)


def started(block=BLOCK, slot=0, stream=0):
    model = Bpu()
    model.start(stream, pc_of(block, slot))
    return model


def base_counter(model, block, way, copy=0):
    return (model.base[copy][base_row(block)] >> (3 * base_position(block, way))) & 7


def tagged_fields(model, table, block, history, way):
    word = model.tagged[table][block & 1][tagged_row(block, history, table)]
    bits = (word >> (16 * tagged_entry(block, way))) & 0xFFFF
    return bits >> 4, (bits >> 1) & 7, bits & 1


def set_tagged(model, table, block, history, way, counter, useful, tag=None):
    row = tagged_row(block, history, table)
    shift = 16 * tagged_entry(block, way)
    tag = tagged_tag(block, history, table) if tag is None else tag
    word = model.tagged[table][block & 1][row] & ~(0xFFFF << shift)
    model.tagged[table][block & 1][row] = word | (((tag << 4) | (counter << 1) | useful) << shift)


def set_base(model, block, way, counter):
    model.write_base_counter(block, way, counter)


# Hashes

def test_fold_pads_the_last_chunk():
    assert fold(0x1F3, 4) == 0xD
    assert fold(0xFFFF, 7) == 0x03
    assert fold(0, 7) == 0


def test_btb_and_base_indexing():
    assert btb_bank(BLOCK) == 1
    assert btb_row(BLOCK) == 0x01
    assert btb_tag(BLOCK) == 0x80
    assert base_row(BLOCK) == 0x00
    assert base_position(BLOCK, 1) == 11


def test_tagged_hash_t1():
    # B[7:1] 0x02, B[14:8] 0x00, fold(0xA5, 7) 0x24
    assert tagged_row(BLOCK, 0xA5, 0) == 0x26

    # B[12:1] 0x002, B[24:13] 0x010, fold(0xA5, 12) 0x0A5, fold(0xA5, 11) << 1 is 0x14A
    assert tagged_tag(BLOCK, 0xA5, 0) == 0x1FD
    assert tagged_entry(BLOCK, 1) == 1
    assert tagged_entry(BLOCK | 0x8000, 0) == 2


def test_tagged_hash_uses_only_its_history_length():
    history = (1 << 127) | 1

    # Bit 127 lies outside T1 to T3 and lands in chunk 18, 10 and 11 of the T4 folds
    assert tagged_row(BLOCK, history, 0) == 0x02 ^ 0x01
    assert tagged_row(BLOCK, history, 3) == 0x02 ^ 0x03
    assert tagged_tag(BLOCK, history, 3) == 0x002 ^ 0x010 ^ 0x81 ^ 0x82


# History and ages

def test_footprint_and_shift():
    assert footprint(BLOCK, 6) == 3
    assert footprint(BLOCK, 4) == 1
    assert shift_history(0b01, 3) == 0b0111
    assert shift_history(1 << 127, 2) == 2


def test_age_comparison_wraps():
    assert younger(1, 127)
    assert not younger(127, 1)
    assert younger(63, 0)
    assert not younger(64, 0)
    assert not younger(5, 5)


def test_taken_block_shifts_history_for_next_segment():
    model = started()
    model.write_btb(BLOCK, 6, JUMP, TARGET)
    first, second = model.run()[:2]
    assert (first.end, first.taken, first.stream, first.age) == (6, True, 0, 0)
    assert (second.pc, second.stream, second.age, second.ftq) == (TARGET, 1, 1, 0)
    assert second.history == 3


# Prediction

def test_first_taken_hit_in_slot_order():
    model = started(slot=2)
    model.write_btb(BLOCK, 5, JUMP, TARGET)
    model.write_btb(BLOCK, 1, JUMP, pc_of(0x20100, 0))
    block = model.run()[0]

    # Slot 1 lies before the start slot, so the jump at slot 5 ends the block
    assert (block.end, block.taken, block.target) == (5, True, TARGET)


def test_branch_at_the_start_slot_hits():
    model = started(slot=4)
    model.write_btb(BLOCK, 4, JUMP, TARGET)
    assert model.run()[0].end == 4


def test_not_taken_hit_does_not_end_the_block():
    model = started()
    model.write_btb(BLOCK, 5, JUMP, TARGET)
    model.write_btb(BLOCK, 3, CONDITIONAL, pc_of(0x20100, 0))
    set_base(model, BLOCK, 1, 3)
    assert model.run()[0].end == 5

    model = started()
    model.write_btb(BLOCK, 5, JUMP, TARGET)
    model.write_btb(BLOCK, 3, CONDITIONAL, pc_of(0x20100, 0))
    block = model.run()[0]
    assert (block.end, block.target) == (3, pc_of(0x20100, 0))


def test_conditional_follows_counter_threshold():
    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    set_base(model, BLOCK, 0, 3)
    assert not model.run()[0].taken

    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    assert base_counter(model, BLOCK, 0) == 4
    assert model.run()[0].taken


def test_target_keeps_the_region_of_the_branch():
    far = pc_of(0x20005 + (1 << 17), 1)
    model = started()
    model.write_btb(BLOCK, 4, JUMP, far)
    block = model.run()[0]
    assert block.target == ((pc_of(BLOCK, 0) >> 18) << 18) | (far & 0x3FFFF)
    assert block.target != far


def test_enable_low_ends_every_block_at_slot_7():
    model = started()
    model.write_btb(BLOCK, 2, JUMP, TARGET)
    model.set_enable(False)
    blocks = model.run()
    assert all(block.end == 7 and not block.taken for block in blocks)
    assert [block.pc for block in blocks[:2]] == [pc_of(BLOCK, 0), pc_of(BLOCK + 1, 0)]


# Queues

def test_full_queue_stalls_until_retired():
    model = started()
    blocks = model.run()
    assert len(blocks) == 16 and model.stalled()
    assert [block.ftq for block in blocks] == list(range(16))

    model.update(0, 7, 0, 0, 0, 0, 0, 0, 1)
    more = model.run()
    assert [block.ftq for block in more] == list(range(8))
    assert more[0].pc == pc_of(BLOCK + 16, 0)


# Redirect

def test_not_taken_redirect_cuts_and_removes():
    model = started()
    model.write_btb(BLOCK + 2, 4, JUMP, TARGET)
    blocks = model.run()
    assert [block.stream for block in blocks[:4]] == [0, 0, 0, 1]

    removed = model.redirect(0, 1, 3, 0, 0)
    assert blocks[1].end == 3 and not blocks[1].taken
    assert {block.serial for block in removed} == {block.serial for block in blocks[2:]}
    assert model.queues[1].tail == 0

    # The segment goes on at the next slot of the same block with the same age and history
    restart = model.run()[0]
    assert (restart.pc, restart.stream, restart.ftq, restart.age, restart.history) == (pc_of(BLOCK + 1, 4), 0, 2, 0, 0)


def test_taken_redirect_starts_other_stream_with_footprint():
    model = started()
    model.write_btb(BLOCK + 2, 4, JUMP, TARGET)
    model.run()
    model.redirect(0, 0, 6, 1, pc_of(0x20300, 1))
    following = model.run()[0]
    assert (following.pc, following.stream, following.ftq, following.age) == (pc_of(0x20300, 1), 1, 0, 1)
    assert following.history == footprint(BLOCK, 6)


def test_redirect_on_older_stream_removes_younger_segments_only():
    model = started()
    model.write_btb(BLOCK, 2, JUMP, TARGET)
    model.write_btb(0x20040, 5, JUMP, pc_of(0x20080, 0))
    first, second, third = model.run()[:3]
    assert [(block.stream, block.age) for block in (first, second, third)] == [(0, 0), (1, 1), (0, 2)]

    # A redirect on stream 1 at age 1 removes the age 2 entries of stream 0 but keeps age 0
    model.redirect(1, 0, 5, 0, 0)
    assert [block.ftq for block in model.queues[0].entries] == [0]
    assert model.queues[0].tail == 1
    assert third.removed and not first.removed


def test_two_redirects_act_in_order():
    model = started()
    model.run()
    model.redirect(0, 4, 6, 1, TARGET)
    model.redirect(0, 4, 2, 1, pc_of(0x20200, 0))
    following = model.run()[0]
    assert following.pc == pc_of(0x20200, 0) and following.history == footprint(BLOCK + 4, 2)
    assert model.queues[0].entries[-1].end == 2


def test_start_redirect_in_idle_uses_stream_and_target():
    model = Bpu()
    assert model.run() == []
    model.redirect(1, 9, 5, 0, pc_of(BLOCK, 3))
    block = model.run()[0]
    assert (block.stream, block.pc, block.age, block.ftq, block.history) == (1, pc_of(BLOCK, 3), 0, 0, 0)


# Training

def test_counter_saturates():
    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    set_base(model, BLOCK, 0, 7)
    block = model.run()[0]
    model.update(0, block.ftq, 3, 1, CONDITIONAL, 1, 0, TARGET, 0)
    assert base_counter(model, BLOCK, 0) == 7
    assert base_counter(model, BLOCK, 0, copy=1) == 7

    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    set_base(model, BLOCK, 0, 0)
    block = model.run()[0]
    model.update(0, block.ftq, 3, 1, CONDITIONAL, 0, 0, TARGET, 0)
    assert base_counter(model, BLOCK, 0) == 0


def test_counter_crosses_threshold_on_both_copies():
    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    set_base(model, BLOCK, 0, 3)
    block = model.run()[0]
    model.update(0, block.ftq, 3, 1, CONDITIONAL, 1, 1, TARGET, 0)
    assert [base_counter(model, BLOCK, 0, copy) for copy in (0, 1)] == [4, 4]


def test_updates_write_from_the_entry_not_the_table():
    model = started()
    model.write_btb(BLOCK, 7, CONDITIONAL, pc_of(BLOCK, 0))
    set_base(model, BLOCK, 0, 5)
    passes = model.run()[:3]
    assert [block.stream for block in passes] == [0, 1, 0]

    # Both passes were predicted with counter 5, so the second writes 6 again
    model.update(0, passes[0].ftq, 7, 1, CONDITIONAL, 1, 0, pc_of(BLOCK, 0), 0)
    model.update(1, passes[1].ftq, 7, 1, CONDITIONAL, 1, 0, pc_of(BLOCK, 0), 0)
    assert base_counter(model, BLOCK, 0) == 6
    assert model.writes == [("base", 0, base_row(BLOCK))]


def test_provider_step_useful_and_allocation_above():
    history = 0
    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    set_tagged(model, 0, BLOCK, history, 0, counter=5, useful=1)
    set_tagged(model, 1, BLOCK, history, 0, counter=0, useful=1, tag=0x001)
    set_tagged(model, 2, BLOCK, history, 0, counter=6, useful=0, tag=0x002)
    block = model.run()[0]
    read = block.lookup.ways[0]
    assert (read.provider, read.counter, block.taken) == (1, 5, True)

    # T1 mispredicts: step down, clear useful, allocate in T3 (T2 is useful)
    model.update(0, block.ftq, 3, 1, CONDITIONAL, 0, 1, 0, 0)
    assert tagged_fields(model, 0, BLOCK, history, 0) == (tagged_tag(BLOCK, history, 0), 4, 0)
    assert tagged_fields(model, 1, BLOCK, history, 0) == (0x001, 0, 1)
    assert tagged_fields(model, 2, BLOCK, history, 0) == (tagged_tag(BLOCK, history, 2), 3, 0)
    assert tagged_fields(model, 3, BLOCK, history, 0) == (0, 0, 0)


def test_no_free_table_clears_useful_bits():
    history = 0
    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    set_base(model, BLOCK, 0, 2)
    for table in range(4):
        set_tagged(model, table, BLOCK, history, 0, counter=6, useful=1, tag=0x100 + table)
    block = model.run()[0]
    assert block.lookup.ways[0].provider == 0 and not block.taken

    model.update(0, block.ftq, 3, 1, CONDITIONAL, 1, 1, TARGET, 0)
    assert base_counter(model, BLOCK, 0) == 3
    for table in range(4):
        assert tagged_fields(model, table, BLOCK, history, 0) == (0x100 + table, 6, 0)


def test_wrong_direction_moves_other_hitting_tables():
    history = 0
    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    set_tagged(model, 0, BLOCK, history, 0, counter=2, useful=1)
    set_tagged(model, 1, BLOCK, history, 0, counter=5, useful=1)
    set_tagged(model, 2, BLOCK, history, 0, counter=0, useful=1, tag=0x003)
    block = model.run()[0]
    assert block.lookup.ways[0].provider == 2

    # Not taken without mispredict: T2 steps and loses useful, T1 steps and keeps it, nothing is allocated
    model.update(0, block.ftq, 3, 1, CONDITIONAL, 0, 0, 0, 0)
    assert tagged_fields(model, 1, BLOCK, history, 0)[1:] == (4, 0)
    assert tagged_fields(model, 0, BLOCK, history, 0)[1:] == (1, 1)
    assert tagged_fields(model, 2, BLOCK, history, 0) == (0x003, 0, 1)


def test_correct_tagged_prediction_sets_useful():
    history = 0
    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    set_tagged(model, 1, BLOCK, history, 0, counter=4, useful=0)
    block = model.run()[0]
    model.update(0, block.ftq, 3, 1, CONDITIONAL, 1, 0, TARGET, 0)
    assert tagged_fields(model, 1, BLOCK, history, 0)[1:] == (5, 1)


# BTB way choice

def btb_ways(model, block):
    word = model.btb[btb_bank(block)][btb_row(block)]
    return [BtbEntry.decode((word >> (32 * way)) & 0xFFFFFFFF) for way in range(2)]


def test_btb_allocation_fills_ways_then_replaces_way_1():
    model = started()
    block = model.run()[0]
    alias = BLOCK + (1 << 10)
    third = BLOCK + (2 << 10)

    model.update(0, block.ftq, 2, 1, JUMP, 1, 1, TARGET, 0)
    model.write_btb(alias, 6, CONDITIONAL, TARGET)
    set_base(model, alias, 1, 1)
    model.write_btb(third, 4, JUMP, pc_of(0x20123, 5))
    ways = btb_ways(model, BLOCK)
    assert (ways[0].valid, ways[0].kind, ways[0].slot, ways[0].tag) == (True, JUMP, 2, 0x80)
    assert ways[0].offset == TARGET & 0x3FFFF
    assert (ways[1].tag, ways[1].slot, ways[1].kind) == (0x82, 4, JUMP)
    assert base_counter(model, BLOCK, 1) == 4

    # Word layout of way 0: valid, type 1, slot 2, tag 0x80, offset
    expected = (1 << 31) | (1 << 29) | (2 << 26) | (0x80 << 18) | (TARGET & 0x3FFFF)
    assert model.btb[1][1] & 0xFFFFFFFF == expected


def test_btb_rewrites_own_way_and_keeps_counter():
    model = started()
    model.write_btb(BLOCK, 3, CONDITIONAL, TARGET)
    model.write_btb(BLOCK, 6, JUMP, TARGET)
    set_base(model, BLOCK, 0, 6)
    block = model.run()[0]
    assert block.end == 3

    # Taken with a new target and mispredict: same way, counter moves by training only
    model.update(0, block.ftq, 3, 1, CONDITIONAL, 1, 1, pc_of(0x20777, 1), 0)
    ways = btb_ways(model, BLOCK)
    assert ways[0].offset == pc_of(0x20777, 1) & 0x3FFFF and ways[1].slot == 6
    assert base_counter(model, BLOCK, 0) == 7


def test_not_taken_branch_is_never_allocated():
    model = started()
    block = model.run()[0]
    model.update(0, block.ftq, 5, 1, CONDITIONAL, 0, 1, TARGET, 0)
    assert model.btb[btb_bank(BLOCK)][btb_row(BLOCK)] == 0
    assert model.base[0][base_row(BLOCK)] == 0


def test_reset_clears_tables_and_waits_for_start():
    model = started()
    model.write_btb(BLOCK, 3, JUMP, TARGET)
    model.run()
    model.reset()
    assert model.idle and model.run() == []
    assert not any(any(row) for row in model.btb)


# Generator programs

def test_noise_pattern_is_fixed_and_mixed():
    from gen_vectors import noise
    text = noise(3, 31)
    assert text == noise(3, 31) and len(text) == 31
    assert set(text) == {"T", "N"}
    assert noise(3, 31) != noise(4, 31)


def test_climb_program_leaves_the_history_at_zero():
    from gen_vectors import CLIMB_ORIGIN, climb_program
    program = climb_program(CLIMB_ORIGIN)
    for pc in program.branches:
        assert footprint(pc >> 3, pc & 7) == 0, hex(pc)


def test_mixed_program_trains_the_edge_rows_of_every_bank():
    from gen_vectors import MIXED_ORIGIN, mixed_program
    program = mixed_program(MIXED_ORIGIN)
    blocks = {pc >> 3 for pc in program.branches}
    btb = {(btb_bank(block), btb_row(block)) for block in blocks}
    assert {(bank, row) for bank in range(4) for row in (0x00, 0xFF)} <= btb
    assert {0x00, 0x7F} <= {base_row(block) for block in blocks}

    # Two conditionals share one block, so both BTB ways hold a branch
    assert any(len(program.in_block(block, 0)) == 2 for block in blocks)


def test_positions_program_covers_every_base_counter_position():
    from gen_vectors import POSITIONS_ORIGIN, positions_program
    program = positions_program(POSITIONS_ORIGIN)
    blocks = [block for block in {pc >> 3 for pc in program.branches} if len(program.in_block(block, 0)) == 2]
    assert sorted(block & 7 for block in blocks) == list(range(8))
    assert len({base_row(block) for block in blocks}) == 1


def test_base_rows_program_pairs_rows_64_apart():
    from gen_vectors import BASE_ROWS_ORIGIN, CONDITIONAL, base_rows_program
    program = base_rows_program(BASE_ROWS_ORIGIN)
    conditionals = [pc for pc, branch in program.branches.items() if branch.kind == CONDITIONAL]
    assert len(conditionals) == 2
    low, high = sorted(conditionals)
    # One counter position in base row 0 and in base row 64, which differ only in bit 6 of the row
    assert base_row(low >> 3) == 0x00 and base_row(high >> 3) == 0x40
    assert base_position(low >> 3, 0) == base_position(high >> 3, 0)
    assert (low & 7) == (high & 7)


def test_late_program_paths_leave_one_history():
    from gen_vectors import LATE_ORIGIN, late_program
    program = late_program(LATE_ORIGIN)
    at = program.at

    def print_of(pc):
        return footprint(pc >> 3, pc & 7)

    # The first conditional taken, or the jump of the block behind it, then the late or the early jump
    assert print_of(at(0, 3)) == print_of(at(1, 2))
    assert print_of(at(2, 6)) == print_of(at(8, 4))
    assert program.branches[at(2, 6)].target == program.branches[at(8, 4)].target
    assert program.in_block((LATE_ORIGIN + 2), 0) == [2, 6]


def test_tagged_vectors_use_t4_early_after_a_start():
    from gen_vectors import tagged_vectors
    script = tagged_vectors(12)
    script.render()
    script.coverage.update(script.model.events)
    assert script.coverage["t4 predictions early after a start"] > 0
    assert script.coverage["conditional from t3"] > 0 and script.coverage["allocate t4"] > 0
    assert script.coverage["btb allocate way 1"] > 0


# Vector files replay on the model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def replay(text, depth=None):
    if depth is None:
        stated = re.search(r"FTQ_DEPTH (\d+)", text)
        depth = int(stated[1]) if stated else 16
    model = Bpu(depth)
    epoch = 0
    entries = []
    expected = {}
    waits = []

    def run():
        entries.extend((epoch, entry) for entry in model.run())

    def survivors(stream):
        return [entry for when, entry in entries if when == epoch and entry.stream == stream and not entry.removed]

    for line in text.splitlines():
        if not line or line.startswith("#"):
            continue
        op, *fields = line.split()
        values = [int(field, 16) for field in fields]
        if op == "E":
            expected.setdefault((epoch, values[0]), []).append(tuple(values))
        elif op in ("S", "R"):
            stream, ftq, slot, taken, target = values if op == "R" else (values[0], 0, 0, 0, values[1])
            model.redirect(stream, ftq, slot, taken, target)
        elif op == "U":
            model.update(*values)
        elif op == "F":
            waits.append((epoch, values[0], int(fields[1])))
        elif op == "A":
            counts = [int(field) for field in fields]
            while True:
                moved = False
                for stream in (0, 1):
                    live = model.queues[stream].entries
                    done = [entry for entry in survivors(stream)[:counts[stream]] if entry in live]
                    if done:
                        model.update(stream, done[-1].ftq, 0, 0, 0, 0, 0, 0, 1)
                        moved = True
                before = len(entries)
                run()
                if not moved and len(entries) == before:
                    break
            assert [len(survivors(stream)) >= counts[stream] for stream in (0, 1)] == [True, True]
        elif op == "Z":
            model.reset()
            epoch += 1
        elif op == "W":
            model.set_enable(values[1] & 1)
            if values[1] & 2:
                model.flush()
                epoch += 1
        elif op == "Y":
            model.axi_reset()
        run()

    produced = {}
    for when, entry in entries:
        if not entry.removed:
            produced.setdefault((when, entry.stream), []).append(entry.expected())
    for when, stream, count in waits:
        assert count <= len(produced.get((when, stream), []))
    return produced == expected


def test_vector_files_replay_to_their_expected_blocks():
    files = sorted(CASES.glob("*.vec"))
    assert files, "no vector files"
    for path in files:
        print(f"replaying {path.name}")
        assert replay(path.read_text()), path.name


def test_replay_rejects_a_wrong_block():
    assert not replay((CASES / "replay_wrong_ftq.bad").read_text())
