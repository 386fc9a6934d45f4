# Flat netlist reader

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.cells = {}
        self.assigns = []
        self._read(path)
        self._index()

    def _read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        body = text.split("module", 1)[1]
        body = body.rsplit("endmodule", 1)[0]
        statements = body.split(";")

        # Skip the module header
        for statement in statements[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                if kind in ("input", "output", "inout"):
                    for name in names.split(","):
                        self.ports[name.strip()] = (kind, msb, lsb)
                continue
            if statement.startswith("assign "):
                left, _, right = statement[7:].partition("=")
                self.assigns.append((left.strip(), right.strip()))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"{path}: unparsed statement: {statement[:120]}")
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in PIN.findall(connections + ","):
                pins[pin] = net.strip()
            if not pins and connections.strip():
                raise NetlistError(f"{path}: unparsed connections of {name}: {connections[:120]}")
            if name in self.cells:
                raise NetlistError(f"{path}: instance {name} appears twice")
            self.cells[name] = (master, pins)

    def _index(self):
        self.driver = {}
        self.readers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)
            self.readers.setdefault(right, []).append(("assign", left))

    def port_bits(self, name):
        kind, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        low, high = sorted((int(msb), int(lsb)))
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# Run a tool in its own process group, so that a time-out ends its children too, and echo the new
# lines of its log that pass the filter while it runs
def run_tool(command, timeout, log=None, show=lambda line: True):
    import os
    import signal
    import subprocess
    import time
    process = subprocess.Popen(command, start_new_session=True)
    start = time.time()
    position = 0
    status = None
    while status is None:
        try:
            status = process.wait(timeout=2)
        except subprocess.TimeoutExpired:
            pass
        if log and os.path.isfile(log):
            with open(log, errors="replace") as text:
                text.seek(position)
                for line in text:
                    if show(line):
                        print(line.rstrip(), flush=True)
                position = text.tell()
        if status is None and time.time() - start > timeout:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
    return status
