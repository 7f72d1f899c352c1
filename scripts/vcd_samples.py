# Value dump reader

import bisect


class DumpError(Exception):
    pass


class Dump:
    """Signals of a value dump below one scope, with their value changes."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.signals = {}
        self.scopes = {}
        self.times = {}
        self.values = {}
        self.end_time = None
        self.start_time = None
        self._read(path)

    def _read(self, path):
        try:
            handle = open(path, "r", errors="replace")
        except OSError as error:
            raise DumpError(f"cannot read the dump {path}: {error.strerror}")
        with handle:
            self._read_header(handle)
            self._read_changes(handle)
        if self.start_time is None or self.end_time is None or self.end_time <= self.start_time:
            raise DumpError(f"the dump {path} holds no time span")

    def _read_header(self, handle):
        scope = []
        names = {}
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
                self._add_scope(scope)
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                if len(words) < 6:
                    raise DumpError(f"unparsed variable line in {self.path}: {line.strip()}")
                width = int(words[2])
                code = words[3]
                name = words[4]
                relative = self._relative(scope)
                if relative is None:
                    continue
                full = ".".join(relative + [name]) if relative else name
                names.setdefault(code, []).append(full)
                self.signals[full] = (code, width)
            elif words[0] == "$enddefinitions":
                break
        else:
            raise DumpError(f"the dump {self.path} ends inside its header")
        if not self.signals:
            raise DumpError(f"the dump {self.path} has no signal below {'.'.join(self.top)}")
        self._codes = set(names)

    def _relative(self, scope):
        if scope[:len(self.top)] != self.top:
            return None
        return scope[len(self.top):]

    def _add_scope(self, scope):
        relative = self._relative(scope)
        if relative:
            self.scopes.setdefault(".".join(relative[:-1]), set()).add(relative[-1])

    def _read_changes(self, handle):
        codes = self._codes
        times = self.times
        values = self.values
        now = None
        for line in handle:
            first = line[:1]
            if first == "#":
                now = int(line[1:])
                if self.start_time is None:
                    self.start_time = now
                continue
            if first in "bBrR":
                value, _, code = line[1:].rstrip("\n").partition(" ")
                code = code.strip()
            elif first in "01xXzZ":
                value = first
                code = line[1:].strip()
            else:
                continue
            if code not in codes:
                continue
            if now is None:
                raise DumpError(f"a value comes before the first time step in {self.path}")
            series = times.get(code)
            if series is None:
                times[code] = [now]
                values[code] = [value.lower()]
            elif series[-1] == now:
                values[code][-1] = value.lower()
            else:
                series.append(now)
                values[code].append(value.lower())
        self.end_time = now

    def code(self, name):
        if name not in self.signals:
            raise DumpError(f"the dump {self.path} has no signal {name}")
        return self.signals[name][0]

    def width(self, name):
        return self.signals[name][1]

    def rising_edges(self, name):
        """Rising edges after the start of the dump."""
        code = self.code(name)
        edges = []
        previous = None
        for time, value in zip(self.times.get(code, []), self.values.get(code, [])):
            if value == "1" and previous == "0" and time > self.start_time:
                edges.append(time)
            previous = value
        if not edges:
            raise DumpError(f"{name} has no rising edge in the dump")
        return edges

    def before(self, name, edges):
        """The value of a signal just before each edge, as a flop samples it."""
        code = self.code(name)
        times = self.times.get(code, [])
        values = self.values.get(code, [])
        samples = []
        for edge in edges:
            index = bisect.bisect_left(times, edge) - 1
            samples.append(values[index] if index >= 0 else "x")
        return samples

    def change_times(self, name):
        """Times after the start at which a signal takes a new value."""
        code = self.code(name)
        changes = []
        previous = None
        for time, value in zip(self.times.get(code, []), self.values.get(code, [])):
            if previous is not None and value != previous:
                changes.append(time)
            previous = value
        return changes

