{
  "remove": ["load_slew21576"],
  "add": [
    {"name": "eco1_1", "master": "INVx1_ASAP7_75t_R", "pins": {"A": "_04444_", "Y": "eco1_net_1"}},
    {"name": "eco1_2", "master": "INVx1_ASAP7_75t_R", "pins": {"A": "eco1_net_1", "Y": "eco1_net_2"}}
  ],
  "new_nets": ["eco1_net_1", "eco1_net_2"],
  "rewire": [
    {"inst": "_40183_", "pin": "A", "net": "eco1_net_2"},
    {"inst": "_32555_", "pin": "B1", "net": "_03333_"},
    {"inst": "_31820_", "pin": "A2", "net": "_03333_"},
    {"inst": "_30674_", "pin": "B1", "net": "_03333_"}
  ]
}
