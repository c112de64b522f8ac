"""Judge a check's self-test cases: each must pass or fail as listed."""


def judge_cases(tool, cases, judge):
    failures = 0
    for name, data, should_pass in cases:
        errors = judge(data)
        passed = not errors
        failures += passed != should_pass
        print("%s self-test: %-40s %s, %s" % (tool, name, "passed" if passed else "failed",
                                              "as it must" if passed == should_pass else "WRONG"), flush=True)
        if passed != should_pass:
            print("  errors: %s" % errors, flush=True)
    if failures:
        print("%s self-test: FAIL, %d cases judged wrongly" % (tool, failures))
        return 1
    print("%s self-test: PASS, %d cases" % (tool, len(cases)))
    return 0
