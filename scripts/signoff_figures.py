import argparse
import hashlib
import json
import sys
from pathlib import Path


def fail(message):
    sys.exit(f'signoff_figures: {message}')


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report', type=Path)
    parser.add_argument('layout', type=Path, help='the final DEF that the report must have read')
    parser.add_argument('output', type=Path)
    args = parser.parse_args()

    if not args.report.is_file():
        fail(f'no sign-off report {args.report}; a sign-off run on this layout writes it')
    report = json.loads(args.report.read_text())
    checks = report.get('checks', {})

    # The report must be of this layout, by the checksum of the DEF it read
    layout_sum = digest(args.layout)
    read = {Path(name).name: value for name, value in report.get('inputs', {}).items()}
    if read.get(args.layout.name) != layout_sum:
        fail(f'{args.report} was not run on {args.layout} (no input of that name and checksum)')

    lines = [f'sign-off report {args.report}, verdict {report.get("verdict")}',
             f'layout {args.layout}, sha256 {layout_sum}', '']

    # POWER
    power = checks.get('power')
    if not power or power.get('status') not in ('pass', 'fail'):
        fail('the report has no power result')
    lines.append(f'POWER ({power["status"]})')
    for name, figure in sorted(power.get('figures', {}).items()):
        lines.append(f'  {name:32s} {figure["value"]:.3f}')
    lines.append('')

    # STATIC DROP
    drop = checks.get('ir')
    if not drop or drop.get('status') not in ('pass', 'fail'):
        fail('the report has no static drop result')
    lines.append(f'STATIC DROP ({drop["status"]})')
    for item in drop.get('items', []):
        lines.append(f'  {item["name"]:20s} {item["status"]:5s} {item.get("text", "")}')
    for name, figure in sorted(drop.get('figures', {}).items()):
        lines.append(f'  {name:32s} {figure["value"]:.3f}')
    if not drop.get('items'):
        fail('the static drop result lists no rail')

    args.output.write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
