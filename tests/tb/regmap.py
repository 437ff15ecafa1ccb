# ============================================================================
# regmap.py : register addresses used by the testbench
# ============================================================================

# Addresses and fields follow the interface document (Section 2), the
# management registers document (Section 1) and the counter registers
# document (Section 1.2). They are kept here alone so that a change of map
# touches one file.

# ----------------------------------------------------------------------------
# Queue window, (port x 16 + queue) x 0x20
# ----------------------------------------------------------------------------

TABLE_LO     = 0x00
TABLE_HI     = 0x04
QUEUE_STATUS = 0x08
QUEUE_PARAM  = 0x0C
LAST_PTR     = 0x10
FIRST_PTR    = 0x14
CONTROL      = 0x18
START        = 0x1C

QUEUE_PARAM_WEIGHT_SHIFT = 16

# ----------------------------------------------------------------------------
# Queue context, 0x0800 + (port x 16 + queue) x 0x20
# ----------------------------------------------------------------------------

CONTEXT_BASE    = 0x0800
DEST_MAC_LO     = 0x00
DEST_MAC_HI     = 0x04
INTR_ADDR_LO    = 0x08
INTR_ADDR_HI    = 0x0C
INTR_DATA       = 0x10
INTR_MODERATION = 0x14

# ----------------------------------------------------------------------------
# Global and link registers
# ----------------------------------------------------------------------------

GLOBAL_ID       = 0x1000
GLOBAL_VERSION  = 0x1004
GLOBAL_CONTROL  = 0x1008
GLOBAL_STATUS   = 0x100C
GLOBAL_SCRATCH  = 0x1010
GLOBAL_DROPPED  = 0x1014

LINK_STATUS     = 0x1100
LINK_EPOCH      = 0x1104
LINK_DOWNS      = 0x1108
LINK_CRC_ERRORS = 0x110C
LINK_STALE_CPL  = 0x1110
LINK_TRAINING_ATTEMPTS = 0x1114
LINK_TIMEOUT    = 0x1118

# ----------------------------------------------------------------------------
# Port registers, 0x1200 + 0x40 x port
# ----------------------------------------------------------------------------

PORT_BASE        = 0x1200
PORT_MAC_LO      = 0x00
PORT_MAC_HI      = 0x04
PORT_CONTROL     = 0x08
PORT_STATUS      = 0x0C
PORT_GBN_TIMEOUT = 0x10
PORT_RETRY_LIMIT = 0x14
PORT_WINDOW      = 0x18
PORT_REJECTS     = 0x1C

PORT_CONTROL_SOFT_RESET = 0x1

# ----------------------------------------------------------------------------
# Management and counters
# ----------------------------------------------------------------------------

MDIO_COMMAND     = 0x1300
MDIO_STATUS      = 0x1304
MDIO_DIVIDER     = 0x1308
PHY_RESET        = 0x1310
PHY_RESET_TIME   = 0x1314
PHY_RESET_PULSE  = 0xF0
PHY_RESET_ASSERTED_SHIFT = 8

FLASH_ADDRESS    = 0x1340
FLASH_LENGTH     = 0x1344
FLASH_COMMAND    = 0x1348
FLASH_STATUS     = 0x134C
FLASH_DATA       = 0x1350
FLASH_PROTECT    = 0x1354
FLASH_REFUSED    = 0x1358

FLASH_READ          = 0x0
FLASH_PROGRAM       = 0x1
FLASH_ERASE_SECTOR  = 0x2
FLASH_READ_STATUS   = 0x4
FLASH_WRITE_ENABLE  = 0x5
FLASH_READ_ID       = 0x8
FLASH_BUSY          = 0x1
FLASH_PROTECTED     = 0x4
GOLDEN_BASE         = 0xC00000

COUNTER_QUEUE_BASE  = 0x2000
QUEUE_FRAMES_SENT   = 0x00
QUEUE_MESSAGES_DONE = 0x0C
QUEUE_REPLAYS       = 0x18

COUNTER_PORT_BASE = 0x3000
PORT_FRAMES_SENT  = 0x00
PORT_CPL_TIMEOUTS = 0x04
RX_ACKS           = 0x80
RX_DROP_FCS       = 0x84
RX_DROP_DESTINATION = 0x88
RX_DROP_ETHERTYPE = 0x8C
RX_DROP_OPCODE    = 0x90
RX_ACK_OVERFLOW   = 0x94


def window(port, queue, offset):
    return (port * 16 + queue) * 0x20 + offset


def queue_param(queue_pair, weight=0):
    return (weight & 0xFF) << QUEUE_PARAM_WEIGHT_SHIFT | queue_pair & 0xFFFF


def context(port, queue, offset):
    return CONTEXT_BASE + (port * 16 + queue) * 0x20 + offset


def port_register(port, offset):
    return PORT_BASE + 0x40 * port + offset


def queue_counter(port, queue, offset):
    return COUNTER_QUEUE_BASE + (port * 16 + queue) * 0x20 + offset


def port_counter(port, offset):
    return COUNTER_PORT_BASE + 0x100 * port + offset


def decode_queue_status(value):
    return {"running": bool(value & 1), "pending": bool(value >> 1 & 1),
            "stopped": bool(value >> 2 & 1), "start_rejected": bool(value >> 3 & 1),
            "error_code": value >> 8 & 0xFF, "generation": value >> 16 & 0xFF}
