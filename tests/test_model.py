import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

from tma_model import (  # noqa: E402
    CAUSE_READ, CAUSE_WALK, CAUSE_WRITE, DONE, FAULT, FLUSHED, PERM_READ, PERM_WRITE,
    REG_ASID, REG_FAULT_CLEAR, REG_ID, REG_INVALIDATE, Engine, Packet, PageTable,
    default_ppn, expected_lines_per_kcycle, memory_byte, split_row, tile_init,
)


def page(vpn):
    return vpn << 12


def physical(vpn, offset, asid=0):
    return (default_ppn(asid, vpn) << 12) | offset


def clear():
    return Packet.write(REG_FAULT_CLEAR, wait_idle=True)


# rows and pieces
def test_row_split_at_line_boundary():
    row = split_row(0x1000 + 60, 9)
    assert row.split and row.first == 4 and row.va1 == 0x1040
    row = split_row(0x1000 + 60, 4)
    assert not row.split
    assert split_row((1 << 48) - 10, 20).va1 == 0


def test_load_moves_bytes_and_zero_fills():
    engine = Engine()
    result = engine.execute(Packet.load(page(0x10) + 60, 64, 2, 9, 3))
    assert result.status == DONE and result.mask == 0b11
    row = engine.tiles[3][1]
    for i in range(9):
        assert row[i] == memory_byte(physical(0x10, 60 + 64 + i))
    assert row[9:] == bytes(55)
    assert engine.tiles[3][2] == tile_init(3, 2)


def test_store_writes_only_row_bytes():
    engine = Engine()
    engine.execute(Packet.store(page(0x20) + 62, 0, 1, 3, 1))
    assert engine.read_byte(physical(0x20, 62)) == tile_init(1, 0)[0]
    assert engine.read_byte(physical(0x20, 64)) == tile_init(1, 0)[2]
    assert engine.read_byte(physical(0x20, 65)) == memory_byte(physical(0x20, 65))


def test_start_beyond_rows_is_done_with_empty_mask():
    result = Engine().execute(Packet.load(page(0x30), 64, 4, 64, 0, start=6))
    assert result.status == DONE and result.mask == 0


def test_row_address_wraps():
    engine = Engine()
    result = engine.execute(Packet.load((1 << 48) - 64, 64, 2, 64, 0))
    assert result.mask == 0b11
    assert engine.tiles[0][1][0] == memory_byte(physical(0, 0))


# coalescing outcomes (R4, R5)
def test_stride_zero_stores_keep_program_order():
    engine = Engine()
    engine.execute(Packet.store(page(0x40), 0, 16, 64, 2))
    assert engine.line(physical(0x40, 0) >> 6) == tile_init(2, 15)


def test_stride_zero_loads_give_every_row_the_line():
    engine = Engine()
    engine.execute(Packet.load(page(0x41) + 8, 0, 16, 64, 4))
    assert all(engine.tiles[4][r] == engine.tiles[4][0] for r in range(16))


def test_load_after_store_sees_the_store():
    engine = Engine()
    engine.execute(Packet.store(page(0x42) + 16, 16, 4, 16, 5))
    engine.execute(Packet.load(page(0x42), 0, 1, 64, 6))
    assert engine.tiles[6][0][16:32] == tile_init(5, 0)[:16]
    assert engine.tiles[6][0][48:] == tile_init(5, 2)[:16]


# tile register order (R3 and the scoreboard cases)
def test_store_after_load_of_one_register_stores_the_loaded_rows():
    engine = Engine()
    engine.execute(Packet.load(page(0x50), 64, 16, 64, 2))
    engine.execute(Packet.store(page(0x51), 64, 16, 64, 2))
    for r in range(16):
        assert engine.line(physical(0x51, 64 * r) >> 6) == engine.line(physical(0x50, 64 * r) >> 6)


def test_two_loads_of_one_register_then_store_stores_the_younger():
    engine = Engine()
    engine.execute(Packet.load(page(0x52), 64, 16, 64, 4))
    engine.execute(Packet.load(page(0x53), 64, 16, 64, 4, start=4))
    engine.execute(Packet.store(page(0x54), 64, 16, 64, 4))
    assert engine.line(physical(0x54, 0) >> 6) == engine.line(physical(0x52, 0) >> 6)
    assert engine.line(physical(0x54, 64 * 5) >> 6) == engine.line(physical(0x53, 64 * 5) >> 6)


def test_store_behind_walking_load_reads_the_load():
    engine = Engine()
    engine.execute(Packet.load(page(0x55), 64, 16, 64, 6, start=8))
    engine.execute(Packet.store(page(0x56), 64, 16, 64, 6))
    assert engine.line(physical(0x56, 0) >> 6)[:8] == tile_init(6, 0)[:8]
    assert engine.line(physical(0x56, 64 * 9) >> 6) == engine.line(physical(0x55, 64 * 9) >> 6)


# precise faults
def test_walk_fault_reports_row_address_and_mask():
    table = PageTable()
    table.unmap(0, 0x6A)
    result = Engine(table).execute(Packet.load(page(0x60), 4096, 16, 64, 1))
    assert (result.status, result.cause, result.row) == (FAULT, CAUSE_WALK, 10)
    assert result.addr == page(0x6A) and result.mask == 0x3FF


def test_lowest_faulting_row_wins_r7():
    table = PageTable()
    table.set_perm(0, 0x75, PERM_WRITE)
    good = Engine(table).execute(Packet.load(page(0x70), 4096, 8, 64, 3))
    assert (good.status, good.cause, good.row, good.mask) == (FAULT, CAUSE_READ, 5, 0x1F)
    table.unmap(0, 0x73)
    bad = Engine(table).execute(Packet.load(page(0x70), 4096, 8, 64, 3))
    assert (bad.status, bad.cause, bad.row, bad.mask) == (FAULT, CAUSE_WALK, 3, 0x7)


def test_piece_one_fault_reports_line_boundary_r18():
    table = PageTable()
    table.unmap(0, 0x85)
    result = Engine(table).execute(Packet.load(page(0x80) + 4096 - 32, 8192, 4, 64, 1))
    assert (result.row, result.addr, result.cause, result.mask) == (2, page(0x85), CAUSE_WALK, 0b11)


def test_piece_zero_wins_when_both_fault():
    table = PageTable()
    table.set_perm(0, 0x90, PERM_WRITE)
    table.unmap(0, 0x91)
    result = Engine(table).execute(Packet.load(page(0x90) + 4096 - 16, 0, 1, 32, 0))
    assert (result.cause, result.addr) == (CAUSE_READ, page(0x90) + 4096 - 16)


def test_store_needs_write_permission():
    table = PageTable()
    table.set_perm(0, 0xA5, PERM_READ)
    engine = Engine(table)
    result = engine.execute(Packet.store(page(0xA0), 4096, 8, 64, 2))
    assert (result.cause, result.row, result.mask) == (CAUSE_WRITE, 5, 0x1F)
    assert engine.line(physical(0xA4, 0) >> 6) == tile_init(2, 4)
    assert physical(0xA6, 0) >> 6 not in engine.memory


# sticky flush (R8) and stale packets
def test_flush_until_fault_clear_r8():
    table = PageTable()
    table.unmap(0, 0xB1)
    engine = Engine(table)
    results = engine.run([
        Packet.load(page(0xB0), 4096, 2, 64, 4),
        Packet.store(page(0xB7), 64, 4, 64, 6),
        Packet.load(page(0xB2), 64, 2, 64, 7, wait_idle=True),
        Packet.write(REG_ASID, 7),
        clear(),
        Packet.read(REG_ASID),
        Packet.store(page(0xB7), 64, 4, 64, 6),
    ])
    assert [r.status for r in results] == [FAULT, FLUSHED, FLUSHED, FLUSHED, DONE, DONE, DONE]
    assert results[5].data == 0
    assert results[6].mask == 0xF


def test_fault_clear_sent_before_the_fault_completes_is_stale():
    table = PageTable()
    table.unmap(0, 0xC0)
    results = Engine(table).run([
        Packet.load(page(0xC0), 64, 4, 64, 0),
        Packet.write(REG_FAULT_CLEAR),
        Packet.load(page(0xC1), 64, 4, 64, 1, wait_idle=True),
        clear(),
        Packet.load(page(0xC1), 64, 4, 64, 1),
    ])
    assert [r.status for r in results] == [FAULT, FLUSHED, FLUSHED, DONE, DONE]


def test_younger_fault_after_older_walk_issue_case_3():
    table = PageTable()
    table.set_perm(0, 0xD0, PERM_WRITE)
    results = Engine(table).run([Packet.load(page(0xD1), 64, 4, 64, 6), Packet.load(page(0xD0), 64, 2, 64, 7)])
    assert (results[0].status, results[0].mask) == (DONE, 0xF)
    assert (results[1].status, results[1].cause, results[1].row) == (FAULT, CAUSE_READ, 0)
    table.unmap(0, 0xD2)
    results = Engine(table).run([Packet.load(page(0xD2), 64, 4, 64, 6), Packet.load(page(0xD0), 64, 2, 64, 7)])
    assert [r.status for r in results] == [FAULT, FLUSHED]


# translation as seen at the walker port
def test_rows_in_one_page_walk_once_r16():
    engine = Engine()
    engine.execute(Packet.load(page(0xE0), 256, 16, 64, 0))
    engine.execute(Packet.store(page(0xE1), 512, 8, 64, 1))
    assert engine.tlb.walks == {(0, 0xE0): [1, 0], (0, 0xE1): [0, 1]}


def test_store_after_load_walk_walks_for_store_issue_case_5():
    engine = Engine()
    engine.execute(Packet.load(page(0xE2), 0, 1, 64, 0))
    engine.execute(Packet.store(page(0xE2), 0, 1, 64, 1))
    engine.execute(Packet.load(page(0xE2), 0, 1, 64, 2))
    engine.execute(Packet.store(page(0xE2), 0, 1, 64, 3))
    engine.execute(Packet.store(page(0xE3), 0, 1, 64, 3))
    engine.execute(Packet.load(page(0xE3), 0, 1, 64, 3))
    assert engine.tlb.walks == {(0, 0xE2): [1, 1], (0, 0xE3): [0, 1]}


def test_invalidation_barrier_r9():
    table = PageTable()
    engine = Engine(table)
    engine.execute(Packet.load(page(0xF1), 64, 16, 64, 0))
    table.unmap(0, 0xF1)
    assert engine.execute(Packet.load(page(0xF1), 64, 1, 64, 1)).status == DONE
    engine.execute(Packet.write(REG_INVALIDATE))
    result = engine.execute(Packet.store(page(0xF1) + 0x400, 64, 2, 64, 5))
    assert (result.status, result.cause, result.row) == (FAULT, CAUSE_WALK, 0)


def test_address_space_tags():
    engine = Engine()
    engine.run([
        Packet.load(page(0x120), 64, 1, 64, 0),
        Packet.write(REG_ASID, 0xFFFF_0000_0005),
        Packet.load(page(0x120), 64, 1, 64, 1),
        Packet.write(REG_ASID, 0),
        Packet.load(page(0x120), 64, 1, 64, 2),
    ])
    assert engine.tlb.walks == {(0, 0x120): [1, 0], (5, 0x120): [1, 0]}
    assert engine.tiles[1][0] != engine.tiles[0][0]
    assert engine.tiles[2][0] == engine.tiles[0][0]


def test_walk_faults_are_not_cached():
    table = PageTable()
    table.unmap(0, 0x130)
    engine = Engine(table)
    engine.run([Packet.load(page(0x130), 0, 1, 8, 0), clear(), Packet.load(page(0x130), 0, 1, 8, 0)])
    assert engine.tlb.walks[(0, 0x130)] == [2, 0]


def test_four_ways_per_set():
    engine = Engine()
    for k in range(4):
        engine.execute(Packet.load(page(0x200 + 64 * k), 0, 1, 8, 0))
    assert not engine.tlb.evicted
    engine.execute(Packet.load(page(0x400), 0, 1, 8, 0))
    assert engine.tlb.evicted


# configuration registers
def test_configuration_registers():
    engine = Engine(slots=48)
    results = engine.run([
        Packet.read(REG_ASID),
        Packet.write(REG_ASID, 0xABCD_0000_1234),
        Packet.read(REG_ASID),
        Packet.write(0x004, 0xFFFF),
        Packet.read(0x004),
        Packet.read(0x5000 | REG_ASID),
        Packet.read(REG_INVALIDATE),
        Packet.read(REG_FAULT_CLEAR),
        Packet.read(REG_ID),
    ])
    assert [r.data for r in results] == [0, 0, 0x1234, 0, 0, 0x1234, 0, 0, 0x3001]
    assert all(r.status == DONE and r.mask == 0 for r in results)


# throughput (R1, R2)
def test_slot_queue_rate():
    assert expected_lines_per_kcycle(48, 47) == 1000.0
    assert expected_lines_per_kcycle(48, 48) == 1000.0
    assert round(expected_lines_per_kcycle(48, 56)) == 862
