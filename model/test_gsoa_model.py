from pathlib import Path

import gen_vectors
from gsoa_model import (DROPPED, INVOCATIONS, STRAY, UNBOUND, Assembler, field_of, make_record,
                        make_token)


def send_strip(model, cluster, vertices, tag, stream=0, cuts=(), max_count=None, last=True):
    for index, vertex in enumerate(vertices):
        model.emit(cluster, make_record(vertex, stream, cut=index in cuts, first=index == 0,
                                        last=last and index == len(vertices) - 1,
                                        max_count=max_count or len(vertices), tag=tag))


def corners(triangle):
    return tuple(field_of(triangle, 160 * k, 160) for k in range(3))


def flags(triangle):
    return field_of(triangle, 482, 3)


def test_strip_keeps_winding():
    model = Assembler(control=0x11)
    model.token(make_token(0, 7))
    send_strip(model, 0, [10, 11, 12, 13, 14], tag=7)
    triangles = model.setup_stream()
    assert [corners(t) for t in triangles] == [(10, 11, 12), (12, 11, 13), (12, 13, 14)]
    assert [flags(t) for t in triangles] == [0b011, 0b100, 0b000]
    assert model.so_stream() == triangles


def test_cut_and_stream_change_end_strips():
    model = Assembler(control=0xF1)
    model.token(make_token(1, 3))
    model.emit(1, make_record(1, 0, first=True, max_count=9, tag=3))
    model.emit(1, make_record(2, 0))
    model.emit(1, make_record(3, 0, cut=True))
    model.emit(1, make_record(4, 0))
    model.emit(1, make_record(5, 0))
    model.emit(1, make_record(6, 2))
    model.emit(1, make_record(7, 2))
    model.emit(1, make_record(8, 2, last=True))
    triangles = model.so_stream()
    assert [corners(t) for t in triangles] == [(1, 2, 3), (6, 7, 8)]
    assert field_of(triangles[1], 480, 2) == 2
    assert [flags(t) for t in triangles] == [0b011, 0b010]


def test_short_strips_give_no_triangle():
    model = Assembler(control=0xF1)
    model.token(make_token(2, 1))
    send_strip(model, 2, [1, 2], tag=1, cuts={1}, max_count=5, last=False)
    model.emit(2, make_record(3, 0, last=True))
    assert model.triangles == []
    assert model.counters[INVOCATIONS] == 1


def test_primitive_order_follows_tokens():
    model = Assembler(control=0x11)
    send_strip(model, 3, [30, 31, 32], tag=5)
    send_strip(model, 0, [1, 2, 3], tag=9)
    model.token(make_token(0, 9))
    model.token(make_token(3, 5))
    assert [field_of(t, 485, 2) for t in model.setup_stream()] == [0, 3]


def test_empty_invocation_consumes_its_token():
    model = Assembler(control=0x11)
    model.emit(1, make_record(0, empty=True, first=False, last=False, tag=4))
    send_strip(model, 2, [1, 2, 3], tag=8)
    model.token(make_token(1, 4))
    model.token(make_token(2, 8))
    assert len(model.setup_stream()) == 1
    assert model.counters[INVOCATIONS] == 2


def test_vertices_past_the_maximum_are_dropped():
    model = Assembler(control=0x11)
    model.token(make_token(0, 2))
    model.token(make_token(0, 3))
    send_strip(model, 0, [1, 2, 3, 4, 5], tag=2, max_count=3)
    send_strip(model, 0, [6, 7, 8], tag=3)
    assert model.counters[DROPPED] == 2
    assert model.error_bits() == 0
    assert len(model.setup_stream()) == 2


def test_lost_last_record_and_stray():
    model = Assembler(control=0x11)
    model.token(make_token(0, 1))
    model.token(make_token(0, 2))
    send_strip(model, 0, [1, 2, 3, 4], tag=1, max_count=8, last=False)
    send_strip(model, 0, [5, 6, 7], tag=2)
    model.emit(0, make_record(9, last=True))
    assert len(model.setup_stream()) == 3
    assert model.counters[STRAY] == 1
    assert model.error_bits() == 0x011


def test_tag_mismatch_stops_delivery():
    model = Assembler(control=0x11)
    send_strip(model, 0, [1, 2, 3], tag=1)
    send_strip(model, 1, [4, 5, 6], tag=2)
    send_strip(model, 2, [7, 8, 9], tag=3)
    model.token(make_token(0, 1))
    model.token(make_token(1, 99))
    model.token(make_token(2, 3))
    assert len(model.setup_stream()) == 1
    assert model.stopped
    assert model.error_bits() == 0x100


def test_binding_and_unbound_count():
    model = Assembler(control=0x80 | 1 << 1 | 0x01)
    for stream, tag in ((0, 1), (1, 2), (3, 3)):
        model.token(make_token(0, tag))
        send_strip(model, 0, [10 * tag, 10 * tag + 1, 10 * tag + 2], tag=tag, stream=stream)
    assert [field_of(t, 480, 2) for t in model.setup_stream()] == [1]
    assert [field_of(t, 480, 2) for t in model.so_stream()] == [3]
    assert model.counters[UNBOUND] == 1


def test_empty_record_closes_an_open_invocation():
    model = Assembler(control=0x11)
    model.token(make_token(2, 5))
    model.token(make_token(2, 6))
    send_strip(model, 2, [1, 2, 3, 4], tag=5, max_count=8, last=False)
    model.emit(2, make_record(9, empty=True, first=True, last=False, tag=6))
    assert len(model.setup_stream()) == 2
    assert model.counters[INVOCATIONS] == 2
    assert model.error_bits() == 0x004


def test_committed_vectors_match_the_model(tmp_path):
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    gen_vectors.main(["--out", str(tmp_path)])
    for written in sorted(tmp_path.glob("model_*.hex")):
        assert written.read_text() == (cases / written.name).read_text(), written.name
