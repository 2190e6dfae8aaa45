# Flat SPEF join tests

import math
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_spef.py"
CASES = ROOT / "tests" / "cases" / "flat_spef"
INPUTS = {"top": CASES / "top.spef", "block": CASES / "blk.spef", "netlist": CASES / "top.v"}
INSTANCES = ("u_a", "u_b")

# Merged totals are written to six significant digits, so compare within 1e-5 relative
TOLERANCE = 1e-5


def close(first, second):
    return math.isclose(first, second, rel_tol=TOLERANCE, abs_tol=1e-12)


def report(message):
    print(f"test_flat_spef: {message}", flush=True)


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = []
        self.ground = {}
        self.coupled = []
        self.resistors = []

    def nodes(self):
        found = set(self.pins) | set(self.ground)
        for first, second, _ in self.resistors:
            found |= {first, second}
        return found

    def ground_of(self, node):
        return self.ground.get(node, 0.0)


# Parse a SPEF into nets with every mapped name spelled out
def parse(path):
    names = {}
    nets = {}
    net = None
    section = None
    for line in Path(path).read_text().splitlines():
        tokens = line.split()
        if not tokens:
            continue
        key = tokens[0]
        if key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
            section = key
        elif key == "*D_NET":
            net = Net(spell(names, tokens[1]), float(tokens[2]))
            nets[net.name] = net
        elif key == "*END":
            net = None
        elif section == "*NAME_MAP":
            names[tokens[0]] = tokens[1]
        elif section == "*CONN" and net is not None:
            net.pins.append(spell(names, tokens[1]))
        elif section == "*CAP" and net is not None:
            nodes = [spell(names, token) for token in tokens[1:-1]]
            if len(nodes) == 1:
                net.ground[nodes[0]] = net.ground.get(nodes[0], 0.0) + float(tokens[-1])
            else:
                net.coupled.append((nodes[0], nodes[1], float(tokens[-1])))
        elif section == "*RES" and net is not None:
            net.resistors.append((spell(names, tokens[1]), spell(names, tokens[2]), float(tokens[3])))
    return nets


def spell(names, token):
    prefix, colon, suffix = token.partition(":")
    if prefix.startswith("*"):
        prefix = names[prefix]
    return prefix + colon + suffix


def owners(nets):
    found = {}
    for net in nets.values():
        for node in net.nodes():
            found.setdefault(node, set()).add(net.name)
    return found


def cap_sum(net):
    return sum(net.ground.values()) + sum(value for _, _, value in net.coupled)


# Run flat_spef.py on the given inputs
def run(directory, top=None, block=None, netlist="default", instances=INSTANCES):
    output = Path(directory) / "flat.spef"
    command = [sys.executable, str(SCRIPT), str(top or INPUTS["top"]), str(block or INPUTS["block"]),
               "-o", str(output)]
    for instance in instances:
        command += ["-i", instance]
    if netlist == "default":
        netlist = INPUTS["netlist"]
    if netlist is not None:
        command += ["--top-netlist", str(netlist)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=30)
    report(f"exit {result.returncode} from {' '.join(command[1:])}")
    return result, output


# Copy one input with text replaced, failing when the text is not there as often as expected
def edited(directory, which, replacements):
    text = INPUTS[which].read_text()
    for old, new, count in replacements:
        assert text.count(old) == count, f"{old!r} is in {INPUTS[which].name} {text.count(old)} times, not {count}"
        text = text.replace(old, new)
    path = Path(directory) / INPUTS[which].name
    path.write_text(text)
    return path


@pytest.fixture(scope="module")
def flat(tmp_path_factory):
    result, output = run(tmp_path_factory.mktemp("flat"))
    assert result.returncode == 0, result.stderr
    report(result.stdout.strip().splitlines()[-1])
    return parse(output)


@pytest.fixture(scope="module")
def top():
    return parse(INPUTS["top"])


@pytest.fixture(scope="module")
def block():
    return parse(INPUTS["block"])


# Check a merged net against its top net and the slice port nets joined to it
def check_joined(flat, top, block, name, parts):
    merged = flat[name]
    top_net = top[name]
    report(f"{name}: {len(merged.nodes())} nodes, {len(merged.resistors)} resistors, total {merged.total}")

    # check the totals
    expected = top_net.total + sum(block[port].total for _, port in parts)
    assert close(merged.total, expected), f"{name} total {merged.total}, expected {expected}"
    assert close(cap_sum(merged), merged.total), f"{name} caps add up to {cap_sum(merged)}, total {merged.total}"

    # split the nodes into the top half, the joints and the slice halves
    top_nodes = {node for node in top_net.nodes() if node.split(":")[0] not in INSTANCES}
    assert top_nodes <= merged.nodes(), f"{name} lost top nodes {top_nodes - merged.nodes()}"
    rest = merged.nodes() - top_nodes
    neighbours = {}
    for first, second, _ in merged.resistors:
        neighbours.setdefault(first, set()).add(second)
        neighbours.setdefault(second, set()).add(first)
    joints = {node for node in rest if neighbours.get(node, set()) & top_nodes}
    assert len(joints) == len(parts), f"{name} joints {sorted(joints)}, expected {len(parts)}"
    slice_nodes = rest - joints
    assert len(slice_nodes) == sum(len(block[port].nodes()) - 1 for _, port in parts)
    for node in slice_nodes:
        assert not neighbours.get(node, set()) & top_nodes, f"{name}: {node} reaches the top half past the joints"

    # check the slice pins under their instances
    for instance, port in parts:
        assert f"{instance}:{port}" not in merged.nodes()
        for pin in block[port].pins:
            if pin != port:
                assert f"{instance}/{pin}" in merged.pins, f"{name} lacks {instance}/{pin}"

    # check each joint carries both halves' ground caps
    joint_caps = sorted(merged.ground_of(joint) for joint in joints)
    halves = sorted(top_net.ground_of(f"{instance}:{port}") + block[port].ground_of(port) for instance, port in parts)
    assert len(joint_caps) == len(halves)
    for found, wanted in zip(joint_caps, halves):
        assert close(found, wanted), f"{name} joint caps {joint_caps}, expected {halves}"

    # check the resistors and that they form one network
    values = [value for _, _, value in top_net.resistors]
    for _, port in parts:
        values += [value for _, _, value in block[port].resistors]
    assert Counter(value for _, _, value in merged.resistors) == Counter(values)
    start = next(iter(top_nodes))
    reached = {start}
    waiting = [start]
    while waiting:
        for node in neighbours.get(waiting.pop(), set()) - reached:
            reached.add(node)
            waiting.append(node)
    assert reached == merged.nodes(), f"{name}: {sorted(merged.nodes() - reached)} hang apart"
    return merged


def test_net_from_top_cell_into_slice(flat, top, block):
    merged = check_joined(flat, top, block, "n_in", [("u_a", "din")])
    assert "drv:Y" in merged.pins
    assert close(merged.total, 0.0042)


def test_net_from_slice_to_top_cell(flat, top, block):
    merged = check_joined(flat, top, block, "n_out", [("u_b", "dout")])
    assert "snk:A" in merged.pins
    assert close(merged.total, 0.0024)


def test_net_joining_two_slices(flat, top, block):
    merged = check_joined(flat, top, block, "n_link", [("u_a", "dout"), ("u_b", "din")])
    assert sorted(merged.pins) == ["u_a/out_buf:Y", "u_b/in_buf:A"]
    assert close(merged.total, 0.0049)


def test_slice_nets_under_each_instance(flat, block):
    for instance in INSTANCES:
        for name in ("n_mid", "dbg"):
            source = block[name]
            net = flat[f"{instance}/{name}"]
            report(f"{net.name}: {len(net.ground)} ground caps, {len(net.resistors)} resistors")
            assert net.total == source.total
            assert net.pins == [f"{instance}/{pin}" for pin in source.pins if pin != name]
            assert sorted(net.ground.values()) == sorted(source.ground.values())
            assert [value for _, _, value in net.resistors] == [value for _, _, value in source.resistors]
            for first, second, _ in net.resistors:
                assert first.startswith(f"{instance}/") and second.startswith(f"{instance}/")

    # check the slice's coupling lands on the top net of its port
    assert flat["u_a/n_mid"].coupled[0][1].startswith("n_in:")
    assert flat["u_b/n_mid"].coupled[0][1].startswith("n_link:")


def test_coupling_matches_on_both_sides(flat):
    found = owners(flat)
    pairs = 0
    for net in flat.values():
        for first, second, value in net.coupled:
            assert found.get(first) == {net.name}, f"{net.name}: {first} is not on the net"
            other = found.get(second, set())
            assert len(other) == 1 and net.name not in other, f"{net.name}: {second} is on {other or 'no net'}"
            assert (second, first, value) in flat[next(iter(other))].coupled, f"{net.name}: {first}-{second} one-sided"
            pairs += 1
    report(f"{pairs // 2} coupling pairs match")
    assert pairs == 6


def test_top_only_net_kept(flat, top):
    assert vars(flat["side_in"]) == vars(top["side_in"])
    assert sorted(flat) == sorted(["n_in", "n_link", "n_out", "side_in",
                                   "u_a/n_mid", "u_a/dbg", "u_b/n_mid", "u_b/dbg"])


def test_open_port_needs_netlist(tmp_path):
    result, output = run(tmp_path, netlist=None)
    assert result.returncode != 0
    assert "no top net connects to u_a:dbg" in result.stderr
    assert not output.exists()
    result, output = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert output.exists()


FAILURES = [
    pytest.param({"block": [("*C_UNIT 1 PF", "*C_UNIT 1 FF", 1)]}, {},
                 "*C_UNIT is 1 PF in the top and 1 FF in the slice", id="units"),
    pytest.param({"block": [("*BUS_DELIMITER []", "*BUS_DELIMITER <>", 1)]}, {},
                 "*BUS_DELIMITER is [] in the top and <> in the slice", id="bus-delimiter"),
    pytest.param({"block": [("3 *4:2 0.0007", "3 *4:2 0.0O07", 1)]}, {},
                 "'0.0O07' is no number", id="garbled-cap"),
    pytest.param({"top": [("*D_NET *3 0.0009", "*D_NET *3 0.0009e", 1)]}, {},
                 "'0.0009e' is no number", id="garbled-total"),
    pytest.param({"top": [("*VENDOR", "*VENDER", 1)]}, {},
                 "cannot parse '*VENDER \"The OpenROAD Project\"' in the header", id="header-keyword"),
    pytest.param({"block": [("3 *2:3 dout 10\n", "3 *2:3 dout 10\n*INDUC\n1 *2:3 dout 0.1\n", 1)]}, {},
                 "cannot parse '*INDUC'", id="net-keyword"),
    pytest.param({"top": [("*6:dout", "*6:spare", 3)]}, {},
                 "top net n_out connects to u_b:spare, which has no net in the slice SPEF", id="pin-without-port-net"),
    pytest.param({"netlist": [(".dbg()", ".dbg(dbg_a)", 1)]}, {},
                 "u_a:dbg is connected in", id="port-connected-in-netlist"),
    pytest.param({}, {"instances": ("u_a",)},
                 "the top SPEF connects to the slice instances u_a u_b, not to u_a", id="instance-missing"),
    pytest.param({}, {"instances": ("u_a", "u_c")},
                 "the top SPEF connects to the slice instances u_a u_b, not to u_a u_c", id="instance-unknown"),
    pytest.param({"top": [("5 *1:6 *4:3 0.0006", "5 *1:6 *4:3 0.0006\n6 *1:6 *5:spare 0.0001", 1)]}, {},
                 "node *5:spare is a slice pin on no top net", id="while-writing"),
]


@pytest.mark.parametrize("edits, options, message", FAILURES)
def test_failure(tmp_path, edits, options, message):
    inputs = {which: edited(tmp_path, which, replacements) for which, replacements in edits.items()}
    output = tmp_path / "flat.spef"

    # leave a stale result that must go too
    output.write_text("stale\n")
    result, output = run(tmp_path, top=inputs.get("top"), block=inputs.get("block"),
                         netlist=inputs.get("netlist", "default"), **options)
    report(result.stderr.strip())
    assert result.returncode != 0
    assert message in result.stderr
    assert not output.exists()
    assert not Path(f"{output}.partial").exists()


def test_three_ground_caps_on_one_node(tmp_path):
    # split the top's pin cap in two, so the joint gathers three ground caps
    top = edited(tmp_path, "top", [("2 *5:din 0.0002", "2 *5:din 0.0001", 1),
                                   ("5 *1:6 *4:3 0.0006", "5 *1:6 *4:3 0.0006\n6 *5:din 0.0001", 1)])
    result, output = run(tmp_path, top=top)
    assert result.returncode == 0, result.stderr
    merged = parse(output)["n_in"]
    assert close(cap_sum(merged), merged.total), f"n_in caps add up to {cap_sum(merged)}, total {merged.total}"


@pytest.mark.parametrize("value", ["nan", "1_0"])
def test_python_only_numbers_refused(tmp_path, value):
    block = edited(tmp_path, "block", [("3 *4:2 0.0007", f"3 *4:2 {value}", 1)])
    result, output = run(tmp_path, block=block)
    assert result.returncode != 0
    assert "is no number" in result.stderr
