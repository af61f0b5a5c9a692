import argparse
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def transition_text(element):
    text = " ".join((element.text or "").split())
    parameters = [
        f"{parameter.get('name')}: {' '.join((parameter.text or '').split())}"
        for parameter in element.findall("parameter")
    ]
    return ", ".join([text] + parameters)


def write_trace(error, path):
    lines = [error.findtext("message", default="").strip()]
    step = 0
    for child in error:
        if child.tag == "transition":
            step += 1
            lines.append("")
            lines.append(f"{step}. {transition_text(child)}")
        elif child.tag == "state":
            for component in child.findall("state_component"):
                lines.append(f"   {component.get('name')} = {component.get('value')}")
    path.write_text("\n".join(lines) + "\n")
    return step


def main():
    parser = argparse.ArgumentParser(description="Run a Rumur verifier and judge its result.")
    parser.add_argument("checker", type=Path)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--expect", help="property that the run must violate")
    args = parser.parse_args()

    name = args.checker.name
    result = args.checker.with_name(name + ".xml")
    trace = args.checker.with_name(name + ".trace")
    trace.unlink(missing_ok=True)

    def fail(reason):
        print(f"murphi {name}: FAILED, {reason}")
        sys.exit(1)

    # run
    start = time.monotonic()
    try:
        run = subprocess.run(
            [str(args.checker.resolve())],
            stdin=subprocess.DEVNULL,
            stdout=subprocess.PIPE,
            stderr=subprocess.PIPE,
            timeout=args.timeout,
        )
    except subprocess.TimeoutExpired as expired:
        result.write_bytes(expired.stdout or b"")
        fail(f"no verdict within {args.timeout:.0f} s")
    except OSError as error:
        fail(f"cannot start the verifier ({error})")
    seconds = time.monotonic() - start
    result.write_bytes(run.stdout)

    if run.returncode < 0:
        fail(f"verifier killed by signal {-run.returncode}")
    if run.stderr.strip():
        sys.stderr.write(run.stderr.decode(errors="replace"))

    # parse
    try:
        root = ElementTree.fromstring(run.stdout)
    except ElementTree.ParseError as error:
        fail(f"output is not a complete run ({error})")
    summary = root.find("summary")
    if root.tag != "rumur_run" or summary is None:
        fail("output has no summary")
    try:
        states = int(summary.get("states"))
        rules = int(summary.get("rules_fired"))
        errors = int(summary.get("errors"))
    except (TypeError, ValueError):
        fail("summary cannot be read")
    failures = root.findall("error")
    messages = [failure.findtext("message", default="").strip() for failure in failures]
    covers = [(cover.get("message"), int(cover.get("count"))) for cover in root.findall("cover_result")]
    steps = write_trace(failures[0], trace) if failures else 0

    figures = f"{states} states, {rules} rules fired, {seconds:.1f} s"

    # verdict
    if args.expect is None:
        if run.returncode != 0 or errors != 0 or failures:
            reason = messages[0] if messages else f"exit status {run.returncode}"
            fail(f"{reason} ({figures}, trace in {trace})")
        uncovered = [message for message, count in covers if count == 0]
        if uncovered:
            fail(f"cover never reached: {', '.join(uncovered)}")
        print(f"murphi {name}: passed, {figures}")
        for message, count in covers:
            print(f"  cover \"{message}\": {count}")
        return

    if errors != 1 or len(failures) != 1 or run.returncode != 1:
        fail(f"expected one failure of \"{args.expect}\", got {errors} ({figures})")
    if args.expect not in messages[0]:
        fail(f"expected \"{args.expect}\" to fail, got: {messages[0]} ({figures})")
    print(f"murphi {name}: fails as expected on \"{args.expect}\", {figures}, trace of {steps} states in {trace}")


if __name__ == "__main__":
    main()
