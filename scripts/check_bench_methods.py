#!/usr/bin/env python3
"""Fail when a class method of the top testbench writes a pin of the design or an input of a peer."""

# Verilator does not evaluate a continuous assignment again after a class
# method writes a signal that it reads, so such a write never reaches the
# design or the peer. Tasks and functions of the module that a class method
# calls run inside it, so their writes count as the method's.

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path


class CheckError(Exception):
    pass


# Tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<number>\d*'[sS]?[bodhBODH]\s*[0-9a-fA-FxXzZ?_]+ | '[01xXzZ] | \d[\d_]*\.\d+ | \d[\d_]*)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<system>\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<operator><<<=|>>>=|===|!==|<<=|>>=|<<<|>>>|->|::|<=|>=|==|!=|&&|\|\||\+\+|--|\+=|-=|\*=|/=|%=|&=|\|=|\^=
                 |<<|>>|\*\*|\+:|-:|\#\#|~&|~\||~\^|\^~|[()\[\]{};:,.=+\-*/%<>!~&|^?@\#'$])
""", re.VERBOSE)


class Token:
    def __init__(self, kind, text, line):
        self.kind = kind
        self.text = text
        self.line = line

    def __repr__(self):
        return f"{self.text}@{self.line}"


def strip_comments(text, source):
    out = []
    i = 0
    while i < len(text):
        if text.startswith("//", i):
            end = text.find("\n", i)
            i = len(text) if end < 0 else end
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            if end < 0:
                raise CheckError(f"{source}: unterminated block comment")
            out.append("\n" * text.count("\n", i, end))
            i = end + 2
        elif text[i] == '"':
            match = re.compile(r'"(?:\\.|[^"\\\n])*"').match(text, i)
            if not match:
                raise CheckError(f"{source}:{text.count(chr(10), 0, i) + 1}: unterminated string")
            out.append(match.group())
            i = match.end()
        else:
            out.append(text[i])
            i += 1
    return "".join(out)


def tokenize(path):
    text = strip_comments(path.read_text(), path)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if stripped.startswith("`"):
            if stripped.startswith("`timescale"):
                continue
            raise CheckError(f"{path}:{number}: directive {stripped.split()[0]} is not handled")
        position = 0
        while position < len(line):
            match = TOKEN.match(line, position)
            if not match:
                raise CheckError(f"{path}:{number}: cannot read '{line[position:position + 20]}'")
            position = match.end()
            if match.lastgroup != "space":
                tokens.append(Token(match.lastgroup, match.group(), f"{path.name}:{number}"))
    return tokens


# Parser

TYPES = {"logic", "bit", "reg", "int", "integer", "longint", "shortint", "byte", "real", "realtime", "time",
         "string", "event", "chandle", "wire"}
DECLARATION_PREFIXES = {"automatic", "static", "const", "var", "localparam", "parameter", "genvar"}
ASSIGNMENTS = {"=", "<=", "+=", "-=", "*=", "/=", "%=", "&=", "|=", "^=", "<<=", ">>=", "<<<=", ">>>="}
# system tasks that write an argument, by argument position
SYSTEM_WRITES = {"$value$plusargs": [1], "$readmemh": [1], "$readmemb": [1], "$sscanf": "rest2",
                 "$fscanf": "rest2", "$fgets": [0]}
OPEN = {"(": ")", "[": "]", "{": "}"}
# array and queue methods that change their variable
MUTATORS = {"delete", "push_back", "push_front", "pop_back", "pop_front", "insert", "sort", "rsort", "reverse",
            "shuffle"}


class Routine:
    def __init__(self, name, owner, kind, line):
        self.name = name
        self.owner = owner
        self.kind = kind
        self.line = line
        self.formals = []
        self.locals = set()
        self.writes = []
        self.calls = []

    @property
    def title(self):
        return f"{self.owner}::{self.name}" if self.owner else self.name


class Parser:
    def __init__(self, tokens, typedefs):
        self.tokens = tokens
        self.position = 0
        self.typedefs = typedefs
        self.routine = None

    # token access

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else Token("end", "<end of file>", "end")

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def at(self, *texts):
        return self.peek().text in texts

    def expect(self, text):
        token = self.next()
        if token.text != text:
            raise CheckError(f"{token.line}: expected '{text}', found '{token.text}'")
        return token

    def fail(self, what):
        token = self.peek()
        raise CheckError(f"{token.line}: {what} at '{token.text}'")

    def balanced(self):
        """Tokens of a bracketed group, brackets included."""
        start = self.next()
        if start.text not in OPEN:
            raise CheckError(f"{start.line}: expected a bracket, found '{start.text}'")
        group = [start]
        stack = [OPEN[start.text]]
        while stack:
            token = self.next()
            if token.kind == "end":
                raise CheckError(f"{start.line}: bracket never closed")
            group.append(token)
            if token.text in OPEN:
                stack.append(OPEN[token.text])
            elif token.text in (")", "]", "}"):
                if token.text != stack.pop():
                    raise CheckError(f"{token.line}: bracket mismatch")
        return group

    def until(self, *stops):
        """Tokens up to a stop at bracket depth 0, the stop not taken."""
        group = []
        while not self.at(*stops):
            if self.peek().kind == "end":
                self.fail(f"expected one of {' '.join(stops)}")
            if self.peek().text in OPEN:
                group.extend(self.balanced())
            else:
                group.append(self.next())
        return group

    # expressions

    def note_calls(self, tokens):
        if self.routine is None:
            return
        for i, token in enumerate(tokens):
            if token.kind == "system" and token.text in SYSTEM_WRITES and i + 1 < len(tokens) and tokens[i + 1].text == "(":
                arguments = split_arguments(group_at(tokens, i + 1))
                positions = SYSTEM_WRITES[token.text]
                if positions == "rest2":
                    positions = range(2, len(arguments))
                for k in positions:
                    if k < len(arguments):
                        self.note_write(arguments[k], token.line)
            if token.text == "." and i + 1 < len(tokens) and tokens[i + 1].text in MUTATORS:
                self.note_write(tokens[lvalue_start(tokens, i):i], token.line)
            if token.kind != "name" or i + 1 >= len(tokens):
                continue
            if tokens[i + 1].text == "(" and (i == 0 or tokens[i - 1].text not in ("'", ".")):
                owner = tokens[i - 2].text if i >= 2 and tokens[i - 1].text == "::" else None
                arguments = split_arguments(group_at(tokens, i + 1))
                self.routine.calls.append((owner, token.text, arguments, token.line))

    def note_write(self, lvalue, line):
        """Record the variables that an lvalue names."""
        if not lvalue:
            raise CheckError(f"{line}: empty left-hand side")
        if lvalue[0].text == "{":
            for part in split_arguments(lvalue):
                self.note_write(part, line)
            return
        if lvalue[0].kind != "name":
            raise CheckError(f"{lvalue[0].line}: left-hand side '{' '.join(t.text for t in lvalue)}' not understood")
        path = [lvalue[0].text]
        i = 1
        while i < len(lvalue):
            if lvalue[i].text == "[":
                depth = 0
                while True:
                    depth += {"[": 1, "]": -1}.get(lvalue[i].text, 0)
                    i += 1
                    if depth == 0:
                        break
            elif lvalue[i].text in (".", "::") and i + 1 < len(lvalue) and lvalue[i + 1].kind == "name":
                path.append(lvalue[i + 1].text)
                i += 2
            else:
                raise CheckError(f"{lvalue[i].line}: left-hand side '{' '.join(t.text for t in lvalue)}' not understood")
        self.routine.writes.append((path, lvalue[0].line))

    # statements

    def statement_or_null(self):
        if self.at(";"):
            self.next()
        else:
            self.statement()

    def statement(self):
        token = self.peek()
        text = token.text
        if text in ("begin", "fork"):
            self.next()
            if self.at(":"):
                self.next()
                self.next()
            closers = ("end",) if text == "begin" else ("join", "join_any", "join_none")
            while not self.at(*closers):
                if self.peek().kind == "end":
                    self.fail(f"'{text}' of line {token.line} never closed")
                self.statement()
            self.next()
            if self.at(":"):
                self.next()
                self.next()
        elif text in ("unique", "unique0", "priority"):
            self.next()
            self.statement()
        elif text == "if":
            self.next()
            self.note_calls(self.balanced())
            self.statement_or_null()
            if self.at("else"):
                self.next()
                self.statement_or_null()
        elif text in ("case", "casez", "casex"):
            self.next()
            self.note_calls(self.balanced())
            while not self.at("endcase"):
                if self.at("default"):
                    self.next()
                    if self.at(":"):
                        self.next()
                else:
                    self.note_calls(self.until(":"))
                    self.expect(":")
                self.statement_or_null()
            self.next()
        elif text == "for":
            self.next()
            self.expect("(")
            if not self.at(";"):
                self.simple_statement(self.until(";"), allow_declaration=True)
            self.expect(";")
            self.note_calls(self.until(";"))
            self.expect(";")
            step = self.until(")")
            for part in split_arguments([Token("operator", "(", "")] + step + [Token("operator", ")", "")]):
                self.simple_statement(part)
            self.expect(")")
            self.statement_or_null()
        elif text == "foreach":
            self.next()
            group = self.balanced()
            # the loop variables are the names in the last index
            last = max(k for k, t in enumerate(group) if t.text == "[")
            if self.routine is not None:
                self.routine.locals.update(t.text for t in group[last:] if t.kind == "name")
            self.statement_or_null()
        elif text in ("while", "repeat"):
            self.next()
            self.note_calls(self.balanced())
            self.statement_or_null()
        elif text == "forever":
            self.next()
            self.statement()
        elif text == "do":
            self.next()
            self.statement()
            self.expect("while")
            self.note_calls(self.balanced())
            self.expect(";")
        elif text == "@":
            self.next()
            if self.at("("):
                self.balanced()
            elif self.peek().kind == "name" or self.at("*"):
                self.next()
            else:
                self.fail("event control not understood")
            self.statement_or_null()
        elif text == "#":
            self.next()
            if self.at("("):
                self.note_calls(self.balanced())
            elif self.peek().kind in ("number", "name"):
                self.next()
            else:
                self.fail("delay not understood")
            self.statement_or_null()
        elif text == "wait":
            self.next()
            if self.at("fork"):
                self.next()
                self.expect(";")
            else:
                self.note_calls(self.balanced())
                self.statement_or_null()
        elif text == "->":
            self.next()
            self.until(";")
            self.expect(";")
        elif text in ("return", "break", "continue", "disable"):
            self.next()
            self.note_calls(self.until(";"))
            self.expect(";")
        elif text in ("assert", "assume", "cover"):
            self.next()
            self.note_calls(self.balanced())
            if not self.at("else"):
                self.statement_or_null()
            if self.at("else"):
                self.next()
                self.statement_or_null()
        elif text == ";":
            self.next()
        else:
            group = self.until(";")
            self.expect(";")
            self.simple_statement(group, allow_declaration=True)

    def is_declaration(self, group):
        first = group[0]
        if first.text in TYPES or first.text in DECLARATION_PREFIXES or first.text in self.typedefs:
            return True
        return False

    def simple_statement(self, group, allow_declaration=False):
        if not group:
            raise CheckError("empty statement")
        line = group[0].line
        if allow_declaration and self.is_declaration(group):
            self.declaration(group)
            return
        if group[0].text == "void" and len(group) > 2 and group[1].text == "'":
            self.note_calls(group[2:])
            return
        depth = 0
        for i, token in enumerate(group):
            if token.text in OPEN:
                depth += 1
            elif token.text in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and token.text in ASSIGNMENTS:
                if self.routine is not None:
                    self.note_write(group[:i], line)
                self.note_calls(group[i + 1:])
                return
        if group[-1].text in ("++", "--"):
            if self.routine is not None:
                self.note_write(group[:-1], line)
            return
        if group[0].text in ("++", "--"):
            if self.routine is not None:
                self.note_write(group[1:], line)
            return
        # a call, with or without arguments, or a method of a variable
        call = group
        if len(call) >= 3 and call[0].kind == "name" and call[1].text == "::":
            call = call[2:]
        if call[0].kind in ("name", "system") and (len(call) == 1 or (call[1].text == "(" and group_end(call, 1) == len(call))):
            if len(call) == 1 and self.routine is not None:
                owner = group[0].text if call is not group else None
                self.routine.calls.append((owner, call[0].text, [], line))
            else:
                self.note_calls(group)
            return
        if call[0].kind == "name" and is_method_call(call):
            self.note_calls(group)
            return
        raise CheckError(f"{line}: statement '{' '.join(t.text for t in group)}' not understood")

    def declaration(self, group):
        """Local names of a declaration; initial values may call routines."""
        i = 0
        while i < len(group) and (group[i].text in DECLARATION_PREFIXES or group[i].text in ("signed", "unsigned")):
            i += 1
        if i < len(group) and (group[i].text in TYPES or group[i].text in self.typedefs):
            i += 1
        names = []
        for part in split_arguments([Token("operator", "(", "")] + group[i:] + [Token("operator", ")", "")]):
            k = 0
            while k < len(part) and (part[k].text in ("signed", "unsigned") or part[k].text == "["):
                if part[k].text == "[":
                    k = group_end(part, k)
                else:
                    k += 1
            if k >= len(part) or part[k].kind != "name":
                raise CheckError(f"{group[0].line}: declaration not understood")
            names.append(part[k].text)
            rest = part[k + 1:]
            for j, token in enumerate(rest):
                if token.text == "=":
                    self.note_calls(rest[j + 1:])
                    break
        if self.routine is not None:
            self.routine.locals.update(names)
        return names

    # routines and classes

    def routine_header(self, owner):
        kind = self.next().text
        line = self.peek().line
        header = self.until(";", "(")
        if not header:
            self.fail("routine without a name")
        while header and header[0].text in ("automatic", "static"):
            header = header[1:]
        name = header[-1].text
        routine = Routine(name, owner, kind, line)
        if self.at("("):
            formals = self.balanced()
            direction = "input"
            for part in split_arguments(formals):
                if not part:
                    continue
                if part[0].text in ("input", "output", "inout", "ref"):
                    direction = part[0].text
                names = [t for t in part if t.kind == "name" and t.text not in TYPES
                         and t.text not in ("input", "output", "inout", "ref", "signed", "unsigned", "const")
                         and t.text not in self.typedefs]
                # the formal's name is the last name before any default value
                cut = next((k for k, t in enumerate(part) if t.text == "="), len(part))
                names = [t for t in part[:cut] if t in names]
                if not names:
                    raise CheckError(f"{part[0].line}: formal argument not understood")
                routine.formals.append((direction, names[-1].text))
                routine.locals.add(names[-1].text)
        self.expect(";")
        return routine

    def routine_body(self, routine):
        closer = "endtask" if routine.kind == "task" else "endfunction"
        outer = self.routine
        self.routine = routine
        while not self.at(closer):
            if self.peek().kind == "end":
                self.fail(f"{routine.kind} {routine.name} never closed")
            self.statement()
        self.next()
        if self.at(":"):
            self.next()
            self.next()
        self.routine = outer
        return routine

    def class_body(self):
        self.expect("class")
        name = self.next().text
        self.until(";")
        self.expect(";")
        methods = []
        members = set()
        while not self.at("endclass"):
            if self.peek().kind == "end":
                self.fail(f"class {name} never closed")
            qualifiers = []
            while self.at("static", "virtual", "protected", "local", "pure", "extern"):
                qualifiers.append(self.next().text)
            if self.at("task", "function"):
                methods.append(self.routine_body(self.routine_header(name)))
            else:
                group = self.until(";")
                self.expect(";")
                if not group or not self.is_declaration(group):
                    raise CheckError(f"{group[0].line if group else name}: class item not understood")
                members.update(self.declaration(group))
        self.next()
        if self.at(":"):
            self.next()
            self.next()
        return name, methods, members


def group_end(tokens, start):
    """Index after the bracketed group that opens at start."""
    depth = 0
    for i in range(start, len(tokens)):
        if tokens[i].text in OPEN:
            depth += 1
        elif tokens[i].text in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return i + 1
    raise CheckError(f"{tokens[start].line}: bracket never closed")


def lvalue_start(tokens, end):
    """Start of the variable path that ends just before index end."""
    j = end - 1
    while j >= 0:
        if tokens[j].text == "]":
            depth = 0
            while j >= 0:
                depth += {"]": 1, "[": -1}.get(tokens[j].text, 0)
                if depth == 0:
                    break
                j -= 1
            j -= 1
        elif tokens[j].kind == "name":
            if j >= 1 and tokens[j - 1].text == ".":
                j -= 2
            else:
                return j
        else:
            break
    raise CheckError(f"{tokens[end].line}: variable before '.{tokens[end + 1].text}' not understood")


def is_method_call(tokens):
    """name {[...] | .name} .method [(...)] and nothing else"""
    i = 1
    methods = 0
    while i < len(tokens):
        if tokens[i].text == "[":
            i = group_end(tokens, i)
        elif tokens[i].text == "." and i + 1 < len(tokens) and tokens[i + 1].kind == "name":
            i += 2
            methods += 1
        elif tokens[i].text == "(" and group_end(tokens, i) == len(tokens) and methods:
            return True
        else:
            return False
    return methods > 0


def group_at(tokens, start):
    return tokens[start:group_end(tokens, start)]


def split_arguments(group):
    """Parts of a bracketed group, split at its top-level commas."""
    inner = group[1:-1]
    parts = [[]]
    depth = 0
    for token in inner:
        if token.text in OPEN:
            depth += 1
        elif token.text in (")", "]", "}"):
            depth -= 1
        if depth == 0 and token.text == ",":
            parts.append([])
        else:
            parts[-1].append(token)
    return parts if parts != [[]] else []


# Files

def module_ports(tokens, start):
    """Port directions of the ANSI header that starts after 'module NAME'."""
    parser = Parser(tokens, set())
    parser.position = start
    while parser.at("import"):
        parser.until(";")
        parser.expect(";")
    if parser.at("#"):
        parser.next()
        parser.balanced()
    ports = {}
    if parser.at("("):
        direction = None
        for part in split_arguments(parser.balanced()):
            if not part:
                continue
            if part[0].text in ("input", "output", "inout"):
                direction = part[0].text
            names = [t.text for t in part if t.kind == "name"]
            if direction is None or not names:
                raise CheckError(f"{part[0].line}: port not understood")
            ports[names[-1]] = direction
    parser.expect(";")
    return ports, parser.position


def find_modules(tokens):
    modules = {}
    for i, token in enumerate(tokens):
        if token.text == "module" and i + 1 < len(tokens) and tokens[i + 1].kind == "name":
            ports, body = module_ports(tokens, i + 2)
            end = next((k for k in range(body, len(tokens)) if tokens[k].text == "endmodule"), None)
            if end is None:
                raise CheckError(f"{token.line}: module {tokens[i + 1].text} never closed")
            modules[tokens[i + 1].text] = {"ports": ports, "body": (body, end)}
    return modules


def find_constants(tokens):
    names = set()
    for i, token in enumerate(tokens):
        if token.text in ("localparam", "parameter"):
            k = i + 1
            while k < len(tokens) and tokens[k].text not in ("=", ";"):
                k += 1
            if k < len(tokens) and tokens[k].text == "=" and tokens[k - 1].kind == "name":
                names.add(tokens[k - 1].text)
    return names


def find_typedefs(tokens):
    names = set()
    for i, token in enumerate(tokens):
        if token.text == "typedef":
            k = i
            depth = 0
            while k < len(tokens) and not (depth == 0 and tokens[k].text == ";"):
                if tokens[k].text in OPEN:
                    depth += 1
                elif tokens[k].text in (")", "]", "}"):
                    depth -= 1
                k += 1
            names.add(tokens[k - 1].text)
    return names


def names_in(tokens, constants):
    return {t.text for t in tokens if t.kind == "name" and t.text not in constants}


def read_bench(root):
    design = json.loads((root / "designs/kelvin_sce.json").read_text())
    top = design["bench"]["top"]
    dut = design["top"]
    files = [root / f for f in design["bench"]["files"]]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing bench file {path}")

    typedefs = set()
    constants = set()
    modules = {}
    for path in files:
        tokens = tokenize(path)
        typedefs |= find_typedefs(tokens)
        constants |= find_constants(tokens)
        for name, module in find_modules(tokens).items():
            module["tokens"] = tokens
            modules[name] = module
    if top not in modules:
        raise CheckError(f"bench top {top} not found in {', '.join(str(f) for f in files)}")
    return top, dut, modules, typedefs, constants


def parse_top(top, dut, modules, typedefs, constants):
    module = modules[top]
    tokens = module["tokens"]
    start, end = module["body"]
    parser = Parser(tokens[:end], typedefs)
    parser.position = start

    classes = {}
    routines = {}
    instances = []
    assigns = []
    constants = set(constants)

    def items(closer=None):
        while True:
            if closer and parser.at(closer):
                parser.next()
                if parser.at(":"):
                    parser.next()
                    parser.next()
                return
            token = parser.peek()
            if token.kind == "end":
                if closer:
                    parser.fail(f"'{closer}' missing")
                return
            text = token.text
            if text == "class":
                name, methods, members = parser.class_body()
                classes[name] = {"methods": {m.name: m for m in methods}, "members": members}
            elif text in ("task", "function"):
                routine = parser.routine_body(parser.routine_header(None))
                routines[routine.name] = routine
            elif text in ("initial", "final", "always", "always_ff", "always_comb", "always_latch"):
                parser.next()
                parser.statement()
            elif text == "assign":
                parser.next()
                group = parser.until(";")
                parser.expect(";")
                cut = next(k for k, t in enumerate(group) if t.text == "=")
                assigns.append((group[:cut], group[cut + 1:]))
            elif text == "import":
                parser.until(";")
                parser.expect(";")
            elif text in ("localparam", "parameter", "genvar"):
                group = parser.until(";")
                parser.expect(";")
                constants.update(parser.declaration(group))
            elif text == "generate":
                parser.next()
                items("endgenerate")
            elif text == "for":
                parser.next()
                header = parser.balanced()
                constants.update(t.text for t in header[1:3] if t.kind == "name" and t.text != "genvar")
                if parser.at("begin"):
                    parser.next()
                    if parser.at(":"):
                        parser.next()
                        parser.next()
                    items("end")
                else:
                    parser.fail("generate loop without begin")
            elif token.kind == "name" and (text in modules or text == dut) and \
                    (parser.peek(1).kind == "name" or parser.peek(1).text == "#"):
                parser.next()
                if parser.at("#"):
                    parser.next()
                    parser.balanced()
                instance = parser.next()
                connections = {}
                for part in split_arguments(parser.balanced()):
                    if len(part) < 3 or part[0].text != "." or part[1].kind != "name" or part[2].text != "(":
                        raise CheckError(f"{instance.line}: connection of {instance.text} not understood")
                    connections[part[1].text] = part[3:-1]
                parser.expect(";")
                instances.append((text, instance.text, connections, instance.line))
            elif parser.is_declaration([token]):
                group = parser.until(";")
                parser.expect(";")
                if group[0].text == "wire" and any(t.text == "=" for t in group):
                    cut = next(k for k, t in enumerate(group) if t.text == "=")
                    assigns.append((group[cut - 1:cut], group[cut + 1:]))
                parser.declaration(group)
            else:
                parser.fail("module item not understood")

    items()
    return classes, routines, instances, assigns, constants


def protected_signals(dut, modules, instances, assigns, constants):
    """Signals that reach a pin of the design or an input of a peer, each with the reason."""
    protected = {}
    found_dut = False
    for module, instance, connections, line in instances:
        if module == dut:
            found_dut = True
            protected.setdefault(instance, f"inside the design instance {instance}")
            for port, expression in connections.items():
                for name in names_in(expression, constants):
                    protected.setdefault(name, f"pin {port} of the design ({instance}, {line})")
        else:
            ports = modules[module]["ports"]
            protected.setdefault(instance, f"inside the peer {instance}")
            for port, expression in connections.items():
                if port not in ports:
                    raise CheckError(f"{line}: {instance} connects {port}, which {module} does not have")
                if ports[port] in ("input", "inout"):
                    for name in names_in(expression, constants):
                        protected.setdefault(name, f"input {port} of the peer {instance} ({line})")
    if not found_dut:
        raise CheckError(f"no instance of the design {dut} in the bench")

    # signals that a continuous assignment carries to one of them
    changed = True
    while changed:
        changed = False
        for left, right in assigns:
            targets = names_in(left[:1], constants)
            for target in targets & set(protected):
                for name in names_in(right, constants):
                    if name not in protected:
                        protected[name] = f"read by the continuous assignment to {target}, which is {protected[target]}"
                        changed = True
    return protected


def method_writes(method, classes, routines):
    """Writes of a class method, with those of the module routines that it calls."""
    found = []
    members = classes[method.owner]["members"]

    def visit(routine, via, seen):
        for path, line in routine.writes:
            base = path[0]
            if base in routine.locals:
                continue
            if routine is method and base in members:
                continue
            if base in classes:
                continue
            found.append((".".join(path), base, line, via))
        for owner, name, arguments, line in routine.calls:
            if owner in classes or (owner is None and routine.owner and name in classes[routine.owner]["methods"]):
                target = classes[owner or routine.owner]["methods"].get(name)
            else:
                target = routines.get(name)
                if target is not None and target.name not in seen:
                    visit(target, via + [f"{target.kind} {target.name} ({line})"], seen | {target.name})
            if target is None:
                continue
            # actual arguments bound to output formals are written by the caller
            for (direction, formal), actual in zip(target.formals, arguments):
                if direction in ("output", "inout", "ref") and actual and actual[0].kind == "name":
                    base = actual[0].text
                    if base not in routine.locals and not (routine is method and base in members):
                        found.append((" ".join(t.text for t in actual), base, line,
                                      via + [f"output {formal} of {target.title}"]))

    visit(method, [], {method.name})
    return found


def check(root):
    top, dut, modules, typedefs, constants = read_bench(root)
    classes, routines, instances, assigns, constants = parse_top(top, dut, modules, typedefs, constants)
    if not classes:
        raise CheckError(f"{top} holds no class, so there is nothing to check")
    protected = protected_signals(dut, modules, instances, assigns, constants)
    faults = []
    count = 0
    for name, entry in classes.items():
        for method in entry["methods"].values():
            count += 1
            for written, base, line, via in method_writes(method, classes, routines):
                if base in protected:
                    route = f" through {', '.join(via)}" if via else ""
                    faults.append(f"{method.title} writes {written} at {line}{route}: {protected[base]}")
    print(f"{top}: {count} class methods in {len(classes)} classes against {len(protected)} signals "
          f"that reach the design or a peer's input")
    return faults


def negative(root, cases):
    """Each patch in the cases folder puts a forbidden write into a copy, which must then fail."""
    table = cases / "cases.txt"
    if not table.is_file():
        raise CheckError(f"missing {table}")
    passed = 0
    rows = [line.split() for line in table.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not rows:
        raise CheckError(f"{table} lists no case")
    for row in rows:
        if len(row) != 2:
            raise CheckError(f"{table}: line '{' '.join(row)}' is not 'patch signal'")
        name, signal = row
        with tempfile.TemporaryDirectory() as work:
            copy = Path(work)
            shutil.copytree(root / "tb", copy / "tb")
            shutil.copytree(root / "designs", copy / "designs")
            patch = cases / f"{name}.patch"
            result = subprocess.run(["patch", "-p1", "--batch", "--silent", "-d", str(copy), "-i", str(patch.resolve())],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                print(f"FAIL {name}: patch does not apply: {result.stdout.strip()} {result.stderr.strip()}")
                continue
            try:
                faults = check(copy)
            except CheckError as error:
                print(f"FAIL {name}: the check could not run on the patched copy: {error}")
                continue
            hits = [fault for fault in faults if f"writes {signal}" in fault]
            if hits:
                passed += 1
                print(f"PASS {name}: {hits[0]}")
            else:
                print(f"FAIL {name}: no fault names {signal} ({len(faults)} faults)")
    print(f"{passed} of {len(rows)} patched benches failed with their write")
    return passed == len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
    parser.add_argument("--negative", type=Path, help="folder of patches that must each make the check fail")
    arguments = parser.parse_args()
    try:
        if arguments.negative:
            return 0 if negative(arguments.root, arguments.negative) else 1
        faults = check(arguments.root)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS: no class method writes a pin of the design or an input of a peer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
