# ----------------------------------------------------------------------------
# netlist.py  Flat gate-level netlist reader
# ----------------------------------------------------------------------------

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells of one flat module, each with its pin to net map."""

    def __init__(self, path, top):
        self.cells = {}
        self.ports = {}
        self.aliases = []
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
        if not start:
            raise NetlistError(f"{path}: module {top} not found")
        end = text.find("endmodule", start.end())
        if end < 0:
            raise NetlistError(f"{path}: module {top} has no endmodule")
        body = text[start.end():end]
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            words = tokens(statement)
            if words:
                self._statement(words, statement)

    # ------------------------------------------------------- Statements ---
    def _statement(self, words, text):
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            names = words[1:]
            if names and names[0].startswith("["):
                high, low = (int(x) for x in names[0][1:-1].split(":"))
                width = abs(high - low) + 1
                names = names[1:]
            for name in names:
                if name != ",":
                    self.ports[plain(name)] = (keyword, width)
            return
        if keyword in ("wire", "supply0", "supply1", "tri"):
            return
        if keyword == "assign":
            match = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", text)
            if not match:
                raise NetlistError(f"unparsed assignment: {text.strip()[:80]}")
            self.aliases.append((self._net(match.group(1)), self._net(match.group(2))))
            return
        if len(words) >= 3 and words[2] == "(":
            self.cells[plain(words[1])] = (words[0], self._pins(text))
            return
        raise NetlistError(f"unparsed statement: {text.strip()[:80]}")

    @staticmethod
    def _net(word):
        word = word.strip()
        if word.startswith("\\"):
            return word[1:].strip()
        return word.replace(" ", "")

    def _pins(self, text):
        pins = {}
        for match in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", text):
            value = match.group(2).strip()
            if value and not value.startswith("{"):
                pins[match.group(1)] = self._net(value)
        return pins

    # ---------------------------------------------------------- Queries ---
    def loads(self):
        """Net to list of (cell, pin)."""
        table = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                table.setdefault(net, []).append((name, pin))
        return table
