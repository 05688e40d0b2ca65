"""Fault operators"""

import re

# Each operator finds its sites in one line of one kind of file and gives, for
# every site, the mutated line. The list is fixed: a new operator gets a new
# name and an existing one never changes what it does, because the committed
# table names them.


class Operator:
    def __init__(self, name, kind, description, sites):
        self.name = name
        self.kind = kind
        self.description = description
        self.sites = sites

    def mutants(self, line):
        """Mutated lines, one per site, in site order"""
        code, comment = split_comment(line, self.kind)
        found = []
        for start, end, new in self.sites(code):
            mutated = code[:start] + new + code[end:] + comment
            if mutated != line and mutated not in found:
                found.append(mutated)
        return found


# comments and strings

COMMENT = {"sv": "//", "py": "#", "lpf": "#", "flow": "#"}


def split_comment(line, kind):
    """Code and trailing comment, ignoring comment marks inside strings"""
    mark = COMMENT[kind]
    quote = None
    i = 0
    while i < len(line):
        c = line[i]
        if quote:
            if c == "\\":
                i += 1
            elif c == quote:
                quote = None
        elif c in "\"'" and not (kind == "sv" and c == "'"):
            quote = c
        elif line.startswith(mark, i):
            return line[:i], line[i:]
        i += 1
    return line, ""


# SystemVerilog tokens

SV_TOKEN = re.compile(r"""
    (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | '[01xXzZ](?![\w']) | \d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_$`][\w$]*)
  | (?P<op><<<=|>>>=|===|!==|<<<|>>>|<<=|>>=|<->|->|==|!=|<=|>=|&&|\|\||<<|>>|\+\+|--|\+=|-=|\+:|-:|::|~&|~\||~\^|\^~|[-+*/%&|^~!<>=?:@\#])
  | (?P<punct>[()\[\]{};,.'])
  | (?P<space>\s+)
""", re.X)


def sv_tokens(code):
    tokens = []
    pos = 0
    while pos < len(code):
        match = SV_TOKEN.match(code, pos)
        if not match:
            tokens.append(("other", code[pos], pos, pos + 1))
            pos += 1
            continue
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
        pos = match.end()
    return tokens


def is_operand_end(token):
    kind, text = token[0], token[1]
    return kind in ("name", "number") or text in (")", "]", "}")


def depths(tokens):
    """Bracket depth before each token"""
    level = 0
    out = []
    for token in tokens:
        if token[1] in ")]}":
            level -= 1
        out.append(level)
        if token[1] in "([{":
            level += 1
    return out


def assignment_index(tokens):
    """Index of the assignment operator at depth 0, or None"""
    level = depths(tokens)
    for i, token in enumerate(tokens):
        if level[i] == 0 and token[1] in ("=", "<="):
            return i
    return None


def is_comparison(tokens, i):
    """A '<=' is a comparison unless it is the line's assignment"""
    return tokens[i][1] != "<=" or assignment_index(tokens) != i


def sv_swap(pairs, binary_only=False, check=None):
    def sites(code):
        tokens = sv_tokens(code)
        out = []
        for i, token in enumerate(tokens):
            if token[0] != "op" or token[1] not in pairs:
                continue
            if binary_only and (i == 0 or not is_operand_end(tokens[i - 1])):
                continue
            if check and not check(tokens, i):
                continue
            out.append((token[2], token[3], pairs[token[1]]))
        return out
    return sites


def sv_drop_not(code):
    tokens = sv_tokens(code)
    out = []
    for i, token in enumerate(tokens):
        if token[0] == "op" and token[1] in ("~", "!") and (i == 0 or not is_operand_end(tokens[i - 1])):
            out.append((token[2], token[3], ""))
    return out


def bump(value, width):
    """Value plus one, or minus one where plus one would not fit"""
    if width is not None and value + 1 >= (1 << width):
        return value - 1
    return value + 1


def sv_literal(code):
    tokens = sv_tokens(code)
    out = []
    for i, token in enumerate(tokens):
        if token[0] != "number" or (i and tokens[i - 1][1] in ("#", "`timescale")):
            continue
        text = token[1]
        fill = re.fullmatch(r"'([01])", text)
        based = re.fullmatch(r"(\d[\d_]*)?\s*'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
        if fill:
            new = "'1" if fill.group(1) == "0" else "'0"
        elif based:
            size, signed, base, digits = based.groups()
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
            value = int(digits.replace("_", ""), radix)
            width = int(size.replace("_", "")) if size else None
            value = bump(value, width)
            if value < 0:
                continue
            body = {2: "{:b}", 8: "{:o}", 10: "{:d}", 16: "{:X}"}[radix].format(value)
            if radix == 16 and digits.lower() == digits:
                body = body.lower()
            new = f"{size or ''}'{signed}{base}{body}"
        elif re.fullmatch(r"\d[\d_]*", text):
            new = str(int(text.replace("_", "")) + 1)
        else:
            continue
        out.append((token[2], token[3], new))
    return out


DECLARATION = re.compile(r"^\s*(localparam|parameter|genvar|for\b|typedef|import|module|function|task|input|output|inout)\b")


def sv_stuck(code):
    """Right-hand side of an assignment tied to '0, or to '1 where it already is zero"""
    if DECLARATION.match(code):
        return []
    tokens = sv_tokens(code)
    i = assignment_index(tokens)
    if i is None or i + 1 >= len(tokens) or tokens[-1][1] != ";":
        return []
    if sum(1 for t in tokens if t[1] == ";") != 1:
        return []
    start, end = tokens[i + 1][2], tokens[-1][2]
    rhs = code[start:end].strip()
    if not rhs:
        return []
    new = "'1" if re.fullmatch(r"(\d*'[bdh]?)?0+|'0", rhs) else "'0"
    return [(start, end, new)]


SV_COMPARE = {"==": "!=", "!=": "==", "===": "!==", "!==": "===",
              "<": ">=", ">=": "<", ">": "<=", "<=": ">"}


# Python tokens, for the rule tables of the pin plan

PY_TOKEN = re.compile(r"""
    (?P<string>[rbfRBF]?"(?:\\.|[^"\\])*"|[rbfRBF]?'(?:\\.|[^'\\])*')
  | (?P<number>\d+\.\d+|\d+)
  | (?P<name>[A-Za-z_]\w*)
  | (?P<op>==|!=|<=|>=|\*\*|//|->|[-+*/%<>=&|^~])
  | (?P<punct>[()\[\]{}:;,.@])
  | (?P<space>\s+)
""", re.X)


def py_tokens(code):
    tokens = []
    pos = 0
    while pos < len(code):
        match = PY_TOKEN.match(code, pos)
        if not match:
            tokens.append(("other", code[pos], pos, pos + 1))
            pos += 1
            continue
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
        pos = match.end()
    return tokens


def loop_in(tokens, i):
    """Whether the 'in' at i belongs to a for clause"""
    for back in range(i - 1, -1, -1):
        text = tokens[back][1]
        if text == "for":
            return True
        if text in ("if", "and", "or", "not", "(", "[", "{", "=", "==", "return", "while", "else", "lambda"):
            return False
    return False


PY_COMPARE = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}


def py_compare(code):
    tokens = py_tokens(code)
    out = []
    for i, token in enumerate(tokens):
        if token[0] == "op" and token[1] in PY_COMPARE:
            out.append((token[2], token[3], PY_COMPARE[token[1]]))
        elif token[1] == "in" and i and tokens[i - 1][1] != "not" and not loop_in(tokens, i):
            out.append((token[2], token[3], "not in"))
        elif token[1] == "not" and i + 1 < len(tokens) and tokens[i + 1][1] == "in":
            out.append((token[2], tokens[i + 1][3], "in"))
    return out


def py_and_or(code):
    swap = {"and": "or", "or": "and"}
    return [(t[2], t[3], swap[t[1]]) for t in py_tokens(code) if t[0] == "name" and t[1] in swap]


def py_drop_not(code):
    tokens = py_tokens(code)
    out = []
    for i, token in enumerate(tokens):
        if token[1] == "not" and not (i + 1 < len(tokens) and tokens[i + 1][1] == "in"):
            end = tokens[i + 1][2] if i + 1 < len(tokens) else token[3]
            out.append((token[2], end, ""))
    return out


def py_literal(code):
    out = []
    tokens = py_tokens(code)
    for i, token in enumerate(tokens):
        if token[0] != "number":
            continue
        if "." in token[1]:
            new = f"{float(token[1]) + 1:.1f}"
        else:
            new = str(int(token[1]) + 1)
        out.append((token[2], token[3], new))
    return out


NAME_SWAPS = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVDS": "LVCMOS25",
              "left": "right", "right": "left", "top": "bottom", "bottom": "top"}


def py_swap_name(code):
    out = []
    for token in py_tokens(code):
        if token[0] == "string" and token[1][1:-1] in NAME_SWAPS:
            quote = token[1][0]
            out.append((token[2], token[3], quote + NAME_SWAPS[token[1][1:-1]] + quote))
    return out


# LPF

IO_SWAPS = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVDS": "LVCMOS25"}


def lpf_io_type(code):
    match = re.search(r"IO_TYPE=(\w+)", code)
    if not match or match.group(1) not in IO_SWAPS:
        return []
    return [(match.start(1), match.end(1), IO_SWAPS[match.group(1)])]


def lpf_frequency(code):
    """A clock constrained at half its rate"""
    match = re.search(r"FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+([\d.]+)", code)
    if not match:
        return []
    return [(match.start(1), match.end(1), f"{float(match.group(1)) / 2:.1f}")]


LOCATE = re.compile(r"LOCATE\s+COMP\s+\"([^\"]+)\"\s+SITE\s+\"([^\"]+)\"")


def lpf_site(code):
    """The site field, for the two operators below, which take their new site from the draw"""
    match = LOCATE.search(code)
    return [(match.start(2), match.end(2), "?")] if match else []


# flow scripts

def flow_drop_option(code):
    """Remove one option, with its value where the next word is not an option"""
    words = [(m.group(), m.start(), m.end()) for m in re.finditer(r"\S+", code)]
    if not words or words[0][0] in ("echo", "if", "then", "fi", "local", "for", "done"):
        return []
    out = []
    for i, (word, start, end) in enumerate(words):
        if i == 0:
            continue

        # combined shell flags lose one letter, keeping -o and its value
        if words[0][0] == "set" and i == 1 and re.fullmatch(r"-[a-z]{2,}", word):
            for k, letter in enumerate(word[1:]):
                if letter != "o":
                    out.append((start, end, "-" + word[1:k + 1] + word[k + 2:]))
            continue

        if not re.fullmatch(r"--?[A-Za-z][\w-]*", word):
            continue
        stop = end
        if i + 1 < len(words) and not words[i + 1][0].startswith(("-", "\\")):
            stop = words[i + 1][2]
        left = start
        while left > 0 and code[left - 1] == " ":
            left -= 1
        out.append((left, stop, ""))
    return out


def flow_literal(code):
    """A numeric option value one lower, or one higher where it is 0 or 1"""
    out = []
    for match in re.finditer(r"(?<=\s)(\d+)(?=\s|$)", code):
        if re.search(r"--speed\s+$", code[:match.start()]):
            continue
        value = int(match.group(1))
        out.append((match.start(), match.end(), str(value - 1 if value > 1 else value + 1)))
    return out


OPERATORS = [
    Operator("sv.add_sub", "sv", "swap binary + and -", sv_swap({"+": "-", "-": "+"}, binary_only=True)),
    Operator("sv.compare", "sv", "invert a comparison (== and !=, < and >=, > and <=)",
             sv_swap(SV_COMPARE, check=is_comparison)),
    Operator("sv.and_or", "sv", "swap && and ||, or binary & and |",
             sv_swap({"&&": "||", "||": "&&", "&": "|", "|": "&"}, binary_only=True)),
    Operator("sv.drop_not", "sv", "drop a unary ~ or !", sv_drop_not),
    Operator("sv.literal", "sv", "numeric literal one higher (one lower where it would overflow), '0 and '1 swapped",
             sv_literal),
    Operator("sv.stuck", "sv", "right-hand side of an assignment stuck at '0 ('1 where it is zero)", sv_stuck),
    Operator("py.compare", "py", "invert a comparison or membership test", py_compare),
    Operator("py.and_or", "py", "swap and and or", py_and_or),
    Operator("py.drop_not", "py", "drop a not", py_drop_not),
    Operator("py.literal", "py", "numeric literal one higher", py_literal),
    Operator("py.swap_name", "py", "I/O standard or side name swapped for its counterpart", py_swap_name),
    Operator("lpf.io_type", "lpf", "change an IO_TYPE (LVCMOS25 and LVCMOS33 swapped, LVDS to LVCMOS25)", lpf_io_type),
    Operator("lpf.frequency", "lpf", "halve a FREQUENCY value", lpf_frequency),
    Operator("lpf.move_site", "lpf", "move a LOCATE to an unused site of the same bank", lpf_site),
    Operator("lpf.swap_bus", "lpf", "swap the sites of two neighbouring bits of a bus", lpf_site),
    Operator("flow.drop_option", "flow", "drop one option from a tool command", flow_drop_option),
    Operator("flow.literal", "flow", "numeric option value one lower (one higher for 0 and 1), speed grade excepted", flow_literal),
]

BY_NAME = {op.name: op for op in OPERATORS}
