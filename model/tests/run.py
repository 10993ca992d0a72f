import importlib
import inspect
import pathlib
import sys
import tempfile
import traceback
import unittest


def main(argv):
    here = pathlib.Path(__file__).parent
    names = argv[1:] or sorted(path.stem for path in here.glob("test_*.py"))
    passed = failed = skipped = 0
    for name in names:
        module = importlib.import_module(f"model.tests.{name}")
        tests = [(n, f) for n, f in vars(module).items() if n.startswith("test_") and inspect.isfunction(f)]
        for test_name, test in tests:
            label = f"{name}.{test_name}"
            try:
                if "tmp_path" in inspect.signature(test).parameters:
                    with tempfile.TemporaryDirectory() as folder:
                        test(pathlib.Path(folder))
                else:
                    test()
            except unittest.SkipTest as reason:
                skipped += 1
                print(f"SKIP {label}: {reason}")
            except Exception:
                failed += 1
                print(f"FAIL {label}")
                traceback.print_exc()
            else:
                passed += 1
                print(f"PASS {label}")
    print(f"{passed} passed, {failed} failed, {skipped} skipped")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
