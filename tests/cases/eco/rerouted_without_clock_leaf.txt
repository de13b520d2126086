_35124_ touched
_35196_ touched
_35205_ touched
eco_test_chain touched
eco_test_data touched
eco_test_delayed touched
net3150 touched
