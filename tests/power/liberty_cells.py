#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
BRACE = re.compile(r'[{}]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def first(self, kind):
        return next((child for child in self.children if child.kind == kind), None)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, position, group):
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            return position + 1
        if token == ';':
            position += 1
            continue
        name = token
        if tokens[position + 1] == ':':
            value = []
            position += 2
            while tokens[position] != ';':
                value.append(unquote(tokens[position]))
                position += 1
            group.attributes[name] = ' '.join(value)
            continue
        if tokens[position + 1] != '(':
            raise ValueError(f'unexpected {tokens[position + 1]!r} after {name}')
        args = []
        position += 2
        while tokens[position] != ')':
            if tokens[position] != ',':
                args.append(unquote(tokens[position]))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == '{':
            child = Group(name, args)
            position = parse_group(tokens, position + 1, child)
            group.children.append(child)
    return position


# cell blocks are cut out by brace depth first, so that only the cells in use
# are tokenized
def cell_blocks(text, wanted):
    blocks = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, re.M):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 1
        position = match.end()
        while depth:
            brace = BRACE.search(text, position)
            depth += 1 if brace.group() == '{' else -1
            position = brace.end()
        body = re.sub(r'/\*.*?\*/', ' ', text[match.end():position - 1], flags=re.S)
        body = body.replace('\\\n', ' ')
        cell = Group('cell', [name])
        parse_group(TOKEN.findall(body), 0, cell)
        blocks[name] = cell
    return blocks


# liberty boolean expressions to SystemVerilog
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f'trailing {self.peek()!r}')
        return result

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ('|', '+'):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == '^':
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ('|', '+', '^', ')'):
            if self.peek() in ('&', '*'):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_unary(self):
        token = self.take()
        if token == '!':
            result = '~' + self.parse_unary()
        elif token == '(':
            result = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parentheses')
        elif token in ('0', '1'):
            result = "1'b" + token
        elif token and re.match(r'[A-Za-z_]', token):
            result = token
        else:
            raise ValueError(f'unexpected {token!r}')
        while self.peek() == "'":
            self.take()
            result = '~' + result
        return result


def expression(text):
    return Expression(text).parse()


def model(cell):
    name = cell.args[0]
    pins = [pin for pin in cell.children if pin.kind == 'pin']
    ports = []
    for pin in pins:
        direction = pin.attributes.get('direction')
        if direction in ('input', 'output'):
            ports.append(f'{direction} wire {pin.args[0]}')
    lines = [f'module {name} ({", ".join(ports)});']

    storage = [child for child in cell.children if child.kind in ('ff', 'latch')]
    gating = cell.attributes.get('clock_gating_integrated_cell')
    if cell.first('statetable') and not gating:
        raise ValueError(f'{name}: a state table without a clock gating type')

    for group in storage:
        state, inverse = group.args[:2]
        lines.append(f'  logic {state};')
        lines.append(f'  wire {inverse} = ~{state};')
        clear = group.attributes.get('clear')
        preset = group.attributes.get('preset')
        events = []
        if group.kind == 'ff':
            lines.append(f'  wire {state}_clock = {expression(group.attributes["clocked_on"])};')
            events.append(f'posedge {state}_clock')
        if clear:
            lines.append(f'  wire {state}_clear = {expression(clear)};')
            events.append(f'posedge {state}_clear')
        if preset:
            lines.append(f'  wire {state}_preset = {expression(preset)};')
            events.append(f'posedge {state}_preset')
        # a reset held from time zero gives no edge, so a power-on event
        # applies it once
        if group.kind == 'ff' and (clear or preset):
            lines.append("  initial cells_power_on = 1'b1;")
            events.append('posedge cells_power_on')
        if group.kind == 'ff':
            lines.append(f'  always @({" or ".join(events)})')
            assign = '<='
            update = f'{state} <= {expression(group.attributes["next_state"])};'
        else:
            lines.append('  always_latch')
            assign = '='
            update = (f'if ({expression(group.attributes["enable"])}) '
                      f'{state} = {expression(group.attributes["data_in"])};')
        branches = []
        if clear:
            branches.append(f"if ({state}_clear) {state} {assign} 1'b0;")
        if preset:
            branches.append(f"if ({state}_preset) {state} {assign} 1'b1;")
        branches.append(update)
        lines.append('    ' + '\n    else '.join(branches))

    # clock gates: the latch is open while the clock is low
    if gating:
        if not gating.startswith('latch_posedge'):
            raise ValueError(f'{name}: clock gating type {gating}')
        enables = [pin.args[0] for pin in pins if pin.attributes.get('clock_gate_enable_pin') == 'true'
                   or pin.attributes.get('clock_gate_test_pin') == 'true']
        clock = next(pin.args[0] for pin in pins if pin.attributes.get('clock_gate_clock_pin') == 'true')
        output = next(pin.args[0] for pin in pins if pin.attributes.get('clock_gate_out_pin') == 'true')
        lines.append('  logic enabled;')
        lines.append(f'  always_latch if (!{clock}) enabled = {" | ".join(enables)};')
        lines.append(f'  assign {output} = {clock} & enabled;')

    for pin in pins:
        if pin.attributes.get('direction') == 'output' and 'function' in pin.attributes:
            lines.append(f'  assign {pin.args[0]} = {expression(pin.attributes["function"])};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='cell models from Liberty for the cells that netlists use')
    parser.add_argument('liberty')
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()

    wanted = set()
    for netlist in arguments.netlists:
        with open(netlist) as file:
            wanted.update(re.findall(r'^\s*(\w+)\s+\S+\s*\(', file.read(), re.M))
    with open(arguments.liberty) as file:
        cells = cell_blocks(file.read(), wanted)
    if not cells:
        sys.exit(f'no cell of {arguments.liberty} is used in the netlists')

    print('/* verilator lint_off */')
    print('/* verilator tracing_off */')
    print("bit cells_power_on = 1'b0;")
    for name in sorted(cells):
        print(model(cells[name]))


if __name__ == '__main__':
    main()
