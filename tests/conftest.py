def pytest_configure(config):
    config.addinivalue_line("markers", "placed_lane: needs the placed lane's netlist, which make scan-shift-lane names")
