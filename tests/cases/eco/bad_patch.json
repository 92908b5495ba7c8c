{
  "remove": [],
  "add": [
    {"name": "eco1_1", "master": "INVx1_ASAP7_75t_R", "pins": {"A": "_04444_", "Y": "eco1_net_1"}}
  ],
  "new_nets": ["eco1_net_1"],
  "rewire": [
    {"inst": "_40183_", "pin": "A", "net": "eco1_net_9"}
  ]
}
